source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}

# CONSTRAINTS
# The committed SDC is read again here, since the flow's canonical copy drops
# whatever matched nothing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        lappend failures "constraint: $line"
    }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[string match Warning* $line]} {
        lappend failures "timing: $line"
    }
}

# PLACEMENT
# Cells are legal only after detailed placement. CHECK_LEGAL=0 leaves them out
# for a globally placed database, and macros are judged either way.
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
if {$legal} {
    if {[catch {check_placement -verbose} result]} {
        lappend failures "placement: $result"
    } elseif {$result ne "" && $result != 0} {
        lappend failures "placement: $result violations"
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro: [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supplies
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
if {$supplies == 0} {
    lappend failures "supply: no supply pin found"
}

# Cells off their rows touch no rail, so a globally placed grid is checked as a
# floorplan's.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set grid_options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net [$net getName] {*}$grid_options} result]} {
            lappend failures "supply: [$net getName]: $result"
        }
    }
}

# VERDICT
if {[llength $failures]} {
    set kinds {}
    foreach failure $failures {
        set kind [lindex [split $failure :] 0]
        dict incr kinds $kind
        if {[dict get $kinds $kind] <= 10} {
            puts "FAIL $failure"
        }
    }
    dict for {kind count} $kinds {
        puts "FAIL $kind: $count in all"
    }
    puts "CHECK FAIL: [llength $failures] problems in $::env(CHECK_ODB)"
    exit 1
}
puts "CHECK PASS: $::env(CHECK_ODB)"

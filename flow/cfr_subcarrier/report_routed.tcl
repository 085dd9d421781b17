source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 941 "The report reads one corner a session, got CORNERS = $::env(CORNERS)."
}
set corner $::env(CORNERS)

# PARASITICS
# Extracted ones where the database is routed, the global routes' estimate
# where it has them, else the placement estimate with clock wires as M5.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted ($::env(REPORT_SPEF))"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CONSTRAINTS
# The functional mode as sign-off reads it: scan_enable held low, port budgets
# counted from the built tree's mean arrival.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/cfr_subcarrier.func.sdc

set out [open $::env(REPORTS_DIR)/$::env(REPORT_NAME)_$corner.txt w]
proc say {out line} {
    puts $line
    puts $out $line
}
say $out "database        $::env(REPORT_ODB)"
say $out "corner          $corner, parasitics $parasitics"

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set other_area 0.0
set vt [dict create L 0 R 0 SL 0]
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set other_area [expr {$other_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr vt $flavour
    }
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        incr clock_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
say $out [format "cells           %d, %d of them clock tree buffers" $cells $clock_buffers]
say $out [format "cell area       %.1f um2, %.1f%% of the core" $area [expr {100.0 * $area / $core_area}]]
say $out [format "vt share        LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
    [expr {100.0 * [dict get $vt SL] / $cells}]]

# SLACK
foreach {side label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    say $out [format "%-15s WNS %.1f ps  TNS %.1f ps  failing endpoints %d" \
        $label $worst $total [sta::endpoint_violation_count $side]]
}

# CLOCK ARRIVAL
# The rising edge at every register's clock pin, late and early, from the clock
# port. Clock gates are left out, as they are no sinks of the tree.
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path ne "NULL"} {
            lappend [expr {$side eq "max" ? "late" : "early"}] \
                [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
        }
    }
}
if {![llength $late]} {
    utl::error FLW 942 "No register clock pin has an arrival."
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set sum 0.0
foreach entry $late {
    set sum [expr {$sum + [lindex $entry 0]}]
}
say $out [format "clock arrival   %d registers, late min %.1f mean %.1f max %.1f ps, early min %.1f ps" \
    [llength $late] [lindex $late 0 0] [expr {$sum / [llength $late]}] [lindex $late end 0] [lindex $early 0 0]]
say $out [format "clock skew      %.1f ps (latest late less earliest early), %.1f ps late only" \
    [expr {[lindex $late end 0] - [lindex $early 0 0]}] [expr {[lindex $late end 0] - [lindex $late 0 0]}]]
say $out "  earliest      [lindex $early 0 1]"
say $out "  latest        [lindex $late end 1]"

# WORST PATHS
foreach {side label} {max setup min hold} {
    say $out "worst $label paths"
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
                          -sort_by_slack] {
        set start [get_full_name [[[$path_end path] start_path] pin]]
        say $out [format "  %8.1f ps  %s -> %s" [sta::time_sta_ui [$path_end slack]] $start \
            [get_full_name [$path_end pin]]]
    }
}
close $out

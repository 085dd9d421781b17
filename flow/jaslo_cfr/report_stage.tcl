source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 970 "The report reads one corner a session, got CORNERS = $::env(CORNERS)."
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
    signal_wire_rc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CONSTRAINTS
# The functional mode as sign-off reads it: scan_enable held low, port budgets
# counted from the built tree's mean arrival. A placed database is timed with
# ideal clocks (REPORT_IDEAL_CLOCKS=1).
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built [expr {![info exists ::env(REPORT_IDEAL_CLOCKS)] || !$::env(REPORT_IDEAL_CLOCKS)}]
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc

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
set vt [dict create L 0 R 0 SL 0]
set clock_buffers 0
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr vt $flavour
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|clock_delay)} [$inst getName]]} {
        incr clock_buffers
    }
}
say $out [format "cells           %d, %d of them clock tree cells" $cells $clock_buffers]
say $out [format "cell area       %.1f um2, %.1f%% of the rows with taps" $area \
    [expr {100.0 * ($area + $tap_area) / $rows_area}]]
say $out [format "vt share        LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
    [expr {100.0 * [dict get $vt SL] / $cells}]]

# SLACK BY CLOCK GROUP
foreach {side label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    say $out [format "%-15s WNS %.1f ps  TNS %.1f ps  failing endpoints %d" \
        $label $worst $total [sta::endpoint_violation_count $side]]
    set groups {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 1e30 -unique_paths_to_endpoint] {
        set target [$path_end target_clk]
        set clock [expr {$target eq "NULL" ? "unclocked" : [get_name $target]}]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $groups $clock] || $slack < [lindex [dict get $groups $clock] 0]} {
            dict set groups $clock [list $slack [get_full_name [$path_end pin]]]
        }
    }
    dict for {clock worst_path} [lsort -stride 2 -index 0 $groups] {
        say $out [format "  %-12s %8.1f ps  %s" $clock {*}$worst_path]
    }
}

# CLOCK ARRIVALS
# Registers of each clock, the partitions' clock pins and the forwarded clocks
# at their ports.
if {$::clock_tree_built} {
    dict for {clock figures} [clock_register_arrivals $corner] {
        lassign $figures count mean least greatest
        say $out [format "arrival %-10s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
            $clock $count $mean $least $greatest]
    }
    foreach inst [insts_of_master $::partition_master] {
        say $out [format "arrival %-26s %6.1f ps" [$inst getName]/clk_core \
            [pin_arrival [$inst getName]/clk_core clk_core $corner]]
    }
    foreach {port clock} {fec_clk fec_clk mac_clk mac_clk} {
        say $out [format "arrival %-26s %6.1f ps" $port [pin_arrival $port $clock $corner]]
    }
}
close $out

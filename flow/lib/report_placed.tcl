source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPORT_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
# Functional timing, so scan_enable is held low as sign-off holds it, not left
# free as the flow leaves it for hold repair.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SIGNAL_WIRE_LAYERS)]} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}
estimate_parasitics -placement

set out [open $::env(REPORTS_DIR)/placed_summary.txt w]
proc say {out line} {
    puts $line
    puts $out $line
}

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set tap_area 0.0
set flops 0
set scan_flops 0
set gates 0
set buffers 0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr vt $flavour
    }
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

say $out [format "core            %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
say $out [format "cells           %d (flops %d, scan %d, clock gates %d, buffers %d)" \
    $cells $flops $scan_flops $gates $buffers]
say $out [format "cell area       %.1f um2" $area]
say $out [format "utilization     %.1f%% with taps" [expr {100.0 * ($area + $tap_area) / $core_area}]]
say $out [format "vt share        LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt L] / $cells}] [expr {100.0 * [dict get $vt R] / $cells}] \
    [expr {100.0 * [dict get $vt SL] / $cells}]]

# TIMING AT SS
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
say $out [format "setup at SS     WNS %.1f ps  TNS %.1f ps  failing endpoints %d" \
    $wns $tns [sta::endpoint_violation_count max]]

# WORST PATHS
# Slack, logic cells between start and end, and the two ends of the worst path
# to each of the worst endpoints.
say $out "worst paths"
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set pins [lrange $pins [expr {[lsearch -exact $pins $start_pin] + 1}] end-1]
    set cells_on_path {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            dict set cells_on_path [get_full_name [$pin instance]] 1
        }
    }
    set depth [dict size $cells_on_path]
    set start [get_full_name $start_pin]
    set end [get_full_name [$path_end pin]]
    lappend paths [list [sta::time_sta_ui [$path_end slack]] $depth $start $end]
}
foreach entry [lrange [lsort -real -index 0 $paths] 0 39] {
    lassign $entry slack depth start end
    say $out [format "  %8.1f ps  %3d cells  %s -> %s" $slack $depth $start $end]
}
close $out

source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

set balance_start [clock seconds]

# ARRIVALS ON THE GLOBAL ROUTES
# Measured as clock.tcl measures them, at the slow corner alone.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_delay_count 0
set ::clock_delay_removed 0
set ::trunk_repeater_count 0
set ::divider_names [lmap inst [divider_flops] {$inst getName}]
set insertion [partition_insertion $::env(PARTITION_SLOW_LIB)]
set family {clk_core clk_div2 clk_div4}
set report $::env(REPORTS_DIR)/congestion_clock_balance.rpt
report_groups [concat $family pclk] $insertion

# DETOURED TRUNKS
# The router takes long trunks out over the partitions and back, where the
# spine's M5 and M7 are full, and one driver then sees the whole detour's RC.
# A repeater halfway along the straight line splits the trunk, and the
# incremental route takes each half far more directly (run 16's
# clknet_3_7_0_clk_div4 went from 462 um of M5 to M7 guides to 117 and
# 180 um).
# Nets that clock registers are left to the balance below.
global_route -start_incremental
foreach entry [detoured_trunks 50.0 100.0] {
    lassign $entry net wire
    set guides [guide_length $net]
    set span [half_perimeter $net]
    set repeaters [split_trunk $net $::trunk_repeater_cell]
    utl::info FLW 991 [format "%s: %.1f ps of wire, %.0f um of guides for %.0f um, %d repeaters." \
        [$net getName] $wire $guides $span $repeaters]
}
route_changes $report
report_groups [concat $family pclk] $insertion

# GOALS
lassign [balance_goal $family $insertion] goal stage_ps
lassign [balance_goal pclk 0.0] pclk_goal pclk_stage_ps
utl::info FLW 986 [format "Goal %.1f ps, pclk %.1f ps, delay stage %.1f ps on the global routes." \
    $goal $pclk_goal $stage_ps]

# ROUNDS
# Each round is routed before the next is measured, because new and
# shortened branches have no routes until then. The first round's lifts
# fall short, since the chains' mean stage includes the last stages that
# drive registers, and the second finishes them.
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    set changes [balance_groups $family $insertion $goal 12.0 $::clock_delay_cell $stage_ps]
    incr changes [balance_groups pclk 0.0 $pclk_goal 12.0 $::clock_delay_cell $pclk_stage_ps]
    route_changes $report
    report_groups [concat $family pclk] $insertion
    if {!$changes} {
        break
    }
}
utl::info FLW 988 [format "Clock balance placed %d trunk repeaters, added %d and removed %d delay buffers in %d s." \
    $::trunk_repeater_count $::clock_delay_count $::clock_delay_removed [expr {[clock seconds] - $balance_start}]]

source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/scan.tcl

# SCAN CHAINS
# Stitched on the legal placement, so that the order follows where the flops
# stand. The equalizer port registers sit west of the west column.
lassign [partition_grid] west_x
set chains [scan_order_top_chains $::scan_core_chains $west_x]
set ports {}
set lockups 0
foreach chain $::scan_top_chains order $chains {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    lappend ports $pair
    incr lockups [scan_stitch_chain_with_lockups {*}$pair $order]
}
scan_write_report $::env(REPORTS_DIR)/scan_chains.txt $ports \
    [lmap order $chains {lmap entry $order {lindex $entry 0}}]
utl::info FLW 953 "Stitched chains [join $::scan_top_chains ,] of [join [lmap order $chains {llength $order}] ,] flops with $lockups lockup latches."
global_connect

# SETUP REPAIR AFTER LEGALIZATION
# Legalization moves the long-wire buffers of the first repair, up to the die
# edge on some nets, so setup is repaired once more on legal positions and
# only the new and resized cells are legalized again.
signal_wire_rc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/resize.tcl
detailed_placement -incremental {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
utl::info FLW 954 "Placement violations [check_placement -verbose]."
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

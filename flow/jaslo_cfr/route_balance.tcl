source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_grt.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/route_prepare.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# The stripes stand again while the repair and the balance route their
# changes, and come off before the guides are written.
set spine_blocks [block_spine_tracks]

# SLEW AND CAPACITANCE ON THE GLOBAL ROUTES
# Nets that the placement estimate took for short were routed round the
# crowded spine: the write-back chain between two row slices reached 54.5 fF
# and 619 ps of slew behind an AO221x1 (run 19). repair_design on the routes
# takes them, but about half of the cells that it and the balance added
# (1,151 of 2,331) went into the strips beside the SRAMs, and the detailed
# route of that database had 103,014 violations at 90% of its first
# iteration, against 28,071 at that point of run 20's (run record 20).
# GRT_REPAIR_DESIGN=1 runs it, ahead of the clock balance, since after the
# balance's incremental routes the parasitics stop with EST-0104.
if {[info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN)} {
    estimate_parasitics -global_routing
    repair_design -verbose
    global_route -start_incremental
    route_changes $::env(REPORTS_DIR)/congestion_repair.rpt
}

# CLOCK BALANCE
# The tree is balanced on the placement estimate, where the trunks run
# straight. Routed, they went out over the partitions and back, and the
# divided clocks' registers spread over 149 and 188 ps at SS (run 16), so
# the groups are balanced again on the routes. CLOCK_BALANCE=0 skips it.
if {![info exists ::env(CLOCK_BALANCE)] || $::env(CLOCK_BALANCE)} {
    source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_balance.tcl
}

free_spine_tracks $spine_blocks

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# No setup repair on the global routes: on run 16's guides, setup repair at SS took
# 45 minutes from -202.9 to -191.2 ps with 243 endpoints still failing, and
# was stopped.

# The hold sessions (route_hold.tcl) write the stage's 5_1_grt.odb from this one.
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_grt.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/route_prepare.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# The stripes stand again while the balance routes its changes, and come
# off before the guides are written. Slew, capacitance and setup were
# repaired on the first route (route_repair.tcl): repair in this session,
# with only its changes routed incrementally, left detailed routing at
# 139,453 violations after its first iteration (run 22).
set spine_blocks [block_spine_tracks]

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

# No buffering on the global routes: on run 16's guides, setup repair at SS took
# 45 minutes from -202.9 to -191.2 ps with 243 endpoints still failing, and
# was stopped. The next session sizes instead (route_size.tcl).

# The hold sessions (route_hold.tcl) write the stage's 5_1_grt.odb from this one.
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# HOLD ON THE GLOBAL ROUTES
# The balance on the global routes moves whole groups after the tree's hold
# repair, and the routes change the skew between domains, so the hold misses
# that detailed routing sees are found only here. Left for the routed ECO,
# which can only swap Vt, run 20 ended at -41.1 ps at FF on 110 endpoints.
# On run 20's global routes this session took hold at FF from -43.6 to
# -4.3 ps with 201 buffers in under a minute. The corners are taken as in
# the tree's repair (clock_repair.tcl), one a session.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
set_propagated_clock [all_clocks]
# The repairs route their changed nets again, and a fresh session's router
# stops on congestion (GRT-0232, run 51's repair), while the guides that it
# reads were written with overflow allowed.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

keep_clock_generator_nets
set data_nets [sram_data_nets]
foreach net $data_nets {
    $net setDoNotTouch 1
}
global_route -start_incremental
set setup_margin [expr {$::env(CORNERS) eq "fast" ? 350 : 20}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose
foreach net $data_nets {
    $net setDoNotTouch 0
}
global_connect
route_changes $::env(REPORTS_DIR)/congestion_hold_$::env(CORNERS).rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)

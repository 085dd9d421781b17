source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_INPUT) 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/route_prepare.tcl

# GUIDES
# The stock stage ends with an incremental route for power recovery, which
# stops on congestion, so the stage is written here.
pin_access
set spine_blocks [block_spine_tracks]
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ROUTE_REPORT) \
    -congestion_iterations $::global_route_iterations -congestion_report_iter_step 10 -allow_congestion -verbose

# The route takes 75 to 100 minutes, so it is saved before anything else is
# done on it. The repair and the balance run on it in sessions of their own
# (route_repair.tcl, route_balance.tcl): in this one, repair_design on run
# 21's routes took 16 minutes for its first 3,000 of 44,211 nets, against
# about 10 minutes for all of them on run 20's routes in a fresh session.
free_spine_tracks $spine_blocks
write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUTPUT)

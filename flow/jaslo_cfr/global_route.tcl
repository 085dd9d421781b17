source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_INPUT) 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/route_prepare.tcl

# GUIDES
# The stock stage ends with an incremental route for power recovery, which
# stops on congestion, so the stage is written here.
pin_access
set spine_blocks [block_spine_tracks]

# Extra iterations of rip-up and reroute, which end early once nothing
# overflows. On run 15's tree with the partitions' M6 counted in full, five
# left 914 tracks of overflow and ten left 181. The first route, which only
# serves the repair, takes none (ROUTE_ITERATIONS in the makefile): its
# iterations move the spine's long nets out over the partitions, and the
# repair's buffers on those detours were taken out again (1,266 of them in
# run 34). Repaired on the route without them, run 35 kept all but 34 and
# read -120.2 ps at SS on its second route, against -262.5 ps in run 34 (40
# iterations) and -282.8 ps in run 36 (10), and its first route and repair
# took 23 minutes instead of 2 h 42 min.
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ROUTE_REPORT) \
    -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_iter_step 10 -allow_congestion -verbose

# The second route, with its 40 extra iterations, takes two to two and a half
# hours, so a route is saved before anything else is done on it. The repair
# and the balance run on it in sessions of their own (route_repair.tcl,
# route_balance.tcl): in this one, repair_design on run 21's routes took 16
# minutes for its first 3,000 of 44,211 nets, against about 10 minutes for
# all of them on run 20's routes in a fresh session.
free_spine_tracks $spine_blocks
write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUTPUT)

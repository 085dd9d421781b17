source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# SIZING ON THE FINAL GLOBAL ROUTES
# The repair on the first route (route_repair.tcl) buffers the long nets, but
# its buffers over the partitions are taken out again, and the drivers of
# those hops stay at the size chosen for a buffered net: on run 26's global
# routes an AO221x1 of a write lane drove 72.5 fF at 815 ps slew. Setup is
# repaired here by sizing, Vt swaps and pin swaps only, which add no cell.
# In a session of its own on run 26's final global routes this took setup
# at SS from -264.1 ps (247 endpoints) to -127.2 ps (83) in 34 seconds with
# 288 gates resized, and clk_div2 and clk_core passed; buffering in the same
# place had taken 45 minutes for 12 ps on run 16. Hold is repaired after it
# (route_hold.tcl), at FF and at SS.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
set_propagated_clock [all_clocks]
# The repairs route their changed nets again, and a fresh session's router
# stops on congestion (GRT-0232, run 51's repair), while the guides that it
# reads were written with overflow allowed.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

keep_clock_generator_nets
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10 -verbose
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        utl::error FLW 903 "The sizing session added $name, and it may only size and swap."
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
utl::info FLW 904 "Sizing on the global routes changed the master of $resized cells."
route_changes $::env(REPORTS_DIR)/congestion_size.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/5_1_1_sized.odb

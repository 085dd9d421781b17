source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 3_place.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl


# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival at this
# session's corner, which exists only once the tree is built. The flow's
# FLOW_SCAN_FREE leaves scan_enable free, so that shift paths get hold repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
set_wire_rc -clock -layer M5
signal_wire_rc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW AND FANOUT
# The clock gate clones share their originals' enable and scan enable nets,
# which nothing buffered after the cloning: scan_enable reached 437 gates at
# an 8.2 ns slew in run 08, and the worst setup path ended at a clone's
# enable. Those nets are repaired ahead of setup.
if {$::env(REPAIR_KIND) eq "setup"} {
    repair_design -verbose
}

# REPAIR
# One corner a session, because with both corners loaded the divided clocks'
# latency mixes the corners' delays through the dividers (6,285 hold misses
# at FF against 3,718 with the fast corner alone). Hold is repaired at FF
# with a setup margin of 350 ps there, which keeps its buffers off the paths
# that are long at SS: repaired without it, hold took 3,639 buffers and left
# setup at SS at -207 ps on the clk_core to clk_div2 crossings of the gearbox.
# A second hold session at SS takes the equalizer inputs, whose registers
# clock after the mean arrival that their budgets count from. There the setup
# margin is the sign-off corner's own, 20 ps: with 350 ps it took 31 of 543
# endpoints (run 09).
if {$::env(REPAIR_KIND) eq "hold"} {
    keep_clock_generator_nets
    set data_nets [sram_data_nets]
    foreach net $data_nets {
        $net setDoNotTouch 1
    }
    set setup_margin [expr {$::env(CORNERS) eq "fast" ? 350 : 20}]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose
    foreach net $data_nets {
        $net setDoNotTouch 0
    }
} else {
    repair_timing_helper -setup
}
detailed_placement -max_displacement {130 130}
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
if {[info exists ::env(REPAIR_SDC)]} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(REPAIR_SDC)
}

source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

set block [ord::get_db_block]

# ROUTING RESOURCES
# The spine's buses cross the SRAM column on M5 to M7 and the partitions on
# M6 and M7, where no cell pin needs access, so those layers keep all their
# tracks. M3 and M4 keep 0.1 for the pins of the spine's cells, and M2, their
# pin layer, the platform's 0.25. The placed top of run 09 overflowed by
# 38,251 tracks with 0.25 on M2 to M4 and 0.05 above, and by 11,886 with these.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M4 0.10
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.0

# Extra iterations of rip-up and reroute, which end early once nothing
# overflows. On run 15's tree with the partitions' M6 counted in full, five
# left 914 tracks of overflow and ten left 181.
set ::global_route_iterations 40

# CLOCK LAYERS
# The tree is estimated on M5 and balanced on that estimate, so its nets are
# routed on M5 to M7 only. Left on every layer, the divided trees were routed
# around the crowded spine on M2 to M4 and arrived up to 147 ps after clk_core
# on average (run 09), against 7 ps on the estimate.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# CLOCK NET RULES
# The tree's top nets carry the builder's double-spacing rule. In the crowded
# spine the router gave up the rules one net at a time, with five more
# iterations after each (13 nets), so they are taken off here.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

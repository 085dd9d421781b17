source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# PARTITION OBSTRUCTIONS
# The routed partition's abstract blocks M1 to M5 up to 93.749 um, the placed
# one that the floorplan read only up to 93.443 um. The strip between is
# blocked here on each partition, clear of its pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip {0.54 93.443 109.0 93.749}
set layers {M1 M2 M3 M4 M5}
foreach inst [insts_of_master $::partition_master] {
    set box [$inst getBBox]
    lassign $strip x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMax] - round($x1 * $dbu)}]
        set right [expr {[$box xMax] - round($x0 * $dbu)}]
    } else {
        set left [expr {[$box xMin] + round($x0 * $dbu)}]
        set right [expr {[$box xMin] + round($x1 * $dbu)}]
    }
    foreach layer $layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            $left [expr {[$box yMin] + round($y0 * $dbu)}] $right [expr {[$box yMin] + round($y1 * $dbu)}]
    }
}
utl::info FLW 980 "Blocked M1 to M5 over the top strip of [llength [insts_of_master $::partition_master]] partitions."

# ROUTING RESOURCES
# The spine's buses cross the SRAM column on M5 to M7 and the partitions on
# M6 and M7, where no pins need access, so those layers keep most of their
# tracks. With the floorplan's 0.25 on every layer, 55,000 tracks overflowed
# around the SRAM column after five extra iterations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05

# CLOCK NET RULES
# The tree's top nets carry the builder's double-spacing rule. In the crowded
# spine the router gave up the rules one net at a time, with five more
# iterations after each (13 nets), so they are taken off here.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

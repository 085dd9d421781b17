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

# STRIPS BESIDE THE SRAM COLUMN
# With the settings above the guides filled M3 and M5 to 88-94% in the strips
# on both sides of the context SRAMs (run 19), while M7 over the partitions
# stayed near 55%, and detailed routing stalled at 700 to 900 violations on
# M2 to M5 there (runs 16 and 18). Narrow obstructions on M3 and M5 in those
# strips, present for global routing only, send the long vertical lanes up to
# M7 and leave the strips' tracks to pin access. A region adjustment would be
# the usual way, but this router wraps the capacity of the SRAMs' blocked
# edges round to millions of tracks with it.
proc block_spine_tracks {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set west [$die xMin]
    set east [$die xMax]
    foreach inst [insts_of_master $::partition_master] {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set sram_west [$die xMax]
    set sram_east [$die xMin]
    set south [$die yMax]
    set north [$die yMin]
    foreach inst [insts_of_master $::context_master] {
        set box [$inst getBBox]
        set sram_west [expr {min($sram_west, [$box xMin])}]
        set sram_east [expr {max($sram_east, [$box xMax])}]
        set south [expr {min($south, [$box yMin])}]
        set north [expr {max($north, [$box yMax])}]
    }
    set pitch [expr {round($::spine_stripe_pitch * $dbu)}]
    set obstructions {}
    foreach {layer_name share} $::spine_track_share {
        set layer [$tech findLayer $layer_name]
        set width [expr {round($pitch * $share)}]
        foreach {x0 x1} [list $west $sram_west $sram_east $east] {
            for {set x [expr {$x0 + ($pitch - $width) / 2}]} {$x + $width <= $x1} {incr x $pitch} {
                lappend obstructions [odb::dbObstruction_create $block $layer $x $south [expr {$x + $width}] $north]
            }
        }
    }
    utl::info FLW 990 "Blocked [llength $obstructions] stripes of M3 and M5 in the strips beside the SRAM column ($::spine_track_share) for global routing."
    return $obstructions
}

proc free_spine_tracks {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# CLOCK LAYERS
# The tree is estimated on M5 and balanced on that estimate, so its nets are
# routed on M5 to M7 only. Left on every layer, the divided trees were routed
# around the crowded spine on M2 to M4 and arrived up to 147 ps after clk_core
# on average (run 09), against 7 ps on the estimate. Note that the router
# keeps this range only for nets that drive buffers and gates. Nets that
# clock registers go on the signal layers, mostly M2 and M3, at about twice
# the resistance of M5, so their span is kept short when the tree is built.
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

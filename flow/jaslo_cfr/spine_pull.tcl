source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# SPINE LOGIC
# Global placement fills every free row, and with its routability inflation
# (+56% in run 30) it put a cluster of 438 arbiter cells, the leaf state and
# its compares, into the west port strip, 110 um from the spine. The
# crossing paths from the slot timer into that state then missed by up to
# 180 ps on the global routes. The context logic and the partition drives
# belong in the spine, so each of their cells that global placement left
# outside it is moved to the spine's nearer edge at its own height, and
# legalization gives it a row there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [partition_grid] west_x east_x rows width height
set spine_west [expr {round(($west_x + $width) * $dbu)}]
set spine_east [expr {round($east_x * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_context/* [$inst getName]] && ![string match u_partition_drive_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set cell_width [[$inst getMaster] getWidth]
    if {$x < $spine_west} {
        $inst setLocation $spine_west $y
        incr moved
    } elseif {$x + $cell_width > $spine_east} {
        $inst setLocation [expr {$spine_east - $cell_width}] $y
        incr moved
    }
}
utl::info FLW 908 "Moved $moved cells of the context logic and the partition drives into the spine."

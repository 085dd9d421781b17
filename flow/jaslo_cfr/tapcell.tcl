# ROWS
# Rows are cut around the partitions and SRAMs first, then around the
# keep-outs, so that no endcap or tap stands in a channel or at an SRAM's
# pins. A piece narrower than min_sites is dropped.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set min_sites 10
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach keepout $keepouts {
        if {[$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin] &&
            [$keepout xMin] < [$box xMax] && [$keepout xMax] > [$box xMin]} {
            lappend spans [list [$keepout xMin] [$keepout xMax]]
        }
    }
    if {![llength $spans]} {
        continue
    }

    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set origin [$box xMin]
    set free {}
    set from [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $from} {
            lappend free [list $from $x0]
        }
        set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} {
        lappend free [list $from [$box xMax]]
    }
    odb::dbRow_destroy $row

    set part 0
    foreach span $free {
        lassign $span x0 x1
        set first [expr {($x0 - $origin + $site_width - 1) / $site_width}]
        set last [expr {($x1 - $origin) / $site_width}]
        if {$last - $first >= $min_sites} {
            odb::dbRow_create $block ${name}_$part $site [expr {$origin + $first * $site_width}] $y \
                $orient HORIZONTAL [expr {$last - $first}] $site_width
            incr part
            incr pieces
        }
    }
}
utl::info FLW 930 "Cut rows around [llength $keepouts] keep-outs into $pieces pieces."

# TAPS
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CLOCK ROOT
# The clock generator's cells (dividers, bypass muxes and the buffers that
# carry the generated clocks) are placed in a line at the centre of the
# spine at mid-height, level with the clk_core pin, and fixed there. This
# comes after the taps, so that the line can step over them.
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]
lassign [partition_grid] west_x east_x rows width height
set spine_x0 [expr {$west_x + $width}]
set spine_x1 [expr {$east_x - $::channel}]
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clock_gen* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend clock_cells [list [$inst getName] $inst]
    }
}
if {![llength $clock_cells]} {
    utl::error FLW 928 "No cell of u_clock_gen found."
}
set line_width 0
foreach entry $clock_cells {
    incr line_width [[[lindex $entry 1] getMaster] getWidth]
}
set x [expr {round(($spine_x0 + $spine_x1) / 2 * $dbu - $line_width / 2)}]
set x [expr {$x - $x % round($::site_width * $dbu)}]
set y [expr {round([snap_down $middle $::row_height] * $dbu)}]
set orientation ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $line_width} {
        set orientation [$row getOrient]
    }
}
if {$orientation eq ""} {
    utl::error FLW 929 "No row at mid-height holds the clock generator."
}
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == $y} {
        lappend taps [list [$box xMin] [$box xMax]]
    }
}
foreach entry [lsort -dictionary -index 0 $clock_cells] {
    set inst [lindex $entry 1]
    set cell_width [[$inst getMaster] getWidth]
    foreach tap $taps {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $x + $cell_width > $tap_x0} {
            set x $tap_x1
        }
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
utl::info FLW 931 "Placed [llength $clock_cells] clock generator cells at mid-height."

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

# EQUALIZER PORT REGISTERS
# The equalizer budgets leave about 330 ps inside the block, so each E0 and
# E10 register is placed in the west strip in the free row nearest its pin,
# after the row's endcap, and fixed there. Left free, placement pulls some
# of them toward the partitions and the slot timer.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
        set next "NULL"
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    return $inst
                }
                if {[llength [$net getITerms]] == 1} {
                    set next [[lindex [$inst getITerms] end] getNet]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            set next [$output getNet]
                        }
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return "NULL"
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return "NULL"
}

set strip_x1 [expr {round(($west_x - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set strip_taps {}
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isPlaced] && [$cell xMin] < $strip_x1} {
        dict lappend strip_taps [$cell yMin] [$cell xMax]
    }
}
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_x1 + 1 && [$box yMin] >= round([lindex $rows end] * $dbu) &&
        [$box yMax] <= round(([lindex $rows 0] + $height) * $dbu)} {
        set start [$box xMin]
        if {[dict exists $strip_taps [$box yMin]]} {
            foreach x [dict get $strip_taps [$box yMin]] {
                if {$x < [$box xMax] - 1000} {
                    set start [expr {max($start, $x)}]
                }
            }
        }
        lappend strip_rows [list [$box yMin] $start [$row getOrient] [$box xMax]]
    }
}
set strip_rows [lsort -integer -index 0 $strip_rows]

set registers {}
foreach bterm [$block getBTerms] {
    if {![string match eq_* [$bterm getName]]} {
        continue
    }
    set register [port_register $bterm]
    if {$register eq "NULL"} {
        utl::error FLW 933 "No register found behind port [$bterm getName]."
    }
    lappend registers [list [[$bterm getBBox] yMin] $register]
}

set used {}
foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_y register
    set best -1
    set distance 0
    set index 0
    foreach row $strip_rows {
        lassign $row y start orient end
        if {![dict exists $used $index] && $start + [[$register getMaster] getWidth] <= $end &&
            ($best < 0 || abs($y - $pin_y) < $distance)} {
            set best $index
            set distance [expr {abs($y - $pin_y)}]
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 935 "The west strip has no room for [$register getName]."
    }
    dict set used $best 1
    lassign [lindex $strip_rows $best] y start orient
    $register setOrient $orient
    $register setLocation $start $y
    $register setPlacementStatus FIRM
}
utl::info FLW 934 "Placed [llength $registers] equalizer port registers in the west strip."


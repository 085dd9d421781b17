source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# ROW SLICES
# The crossbar's slices and the MAC report's select slices are placed in the
# band of spine rows beside their own row's context pins, and fixed there for
# global placement, which places the rest around them. Left free, each slice
# went to the middle of the spine, since every lane that passes all four rows
# pulls on it more than its own partitions' 256 pins do, and its partitions'
# buses then ran up to two rows along the spine (run 10). The mailbox merges
# stand beside their SRAM groups. The slices are released again before repair
# (pre_resize.tcl).

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
lassign [partition_grid] west_x east_x rows width height
set ::spine_x0 [expr {round(($west_x + $width) * $::dbu)}]
set ::spine_x1 [expr {round($east_x * $::dbu)}]

# Span of the context pins on the partition's spine edge, from its abstract.
proc context_pin_span {} {
    set master [[ord::get_db] findMaster $::partition_master]
    set low ""
    set high ""
    foreach mterm [$master getMTerms] {
        if {![string match ctx_*_data* [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    if {$low eq ""} {
        utl::error FLW 940 "No context pins on $::partition_master."
    }
    return [list $low $high]
}

# Vertical span of a list of instances.
proc insts_span {insts} {
    set low ""
    set high ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    return [list $low $high]
}

# Cells of a hierarchical instance, by the prefix of their names.
proc slice_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix/ [string map {\\ {}} [$inst getName]]] == 0} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        utl::error FLW 941 "No cells in $prefix."
    }
    return $cells
}

# Free pieces of the spine's rows within a band, as {y x0 x1}, west first.
# Fixed cells (taps, the clock generator) are cut out.
proc band_pieces {y0 y1} {
    set block [ord::get_db_block]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
        }
        set x0 [expr {max([$box xMin], $::spine_x0)}]
        set x1 [expr {min([$box xMax], $::spine_x1)}]
        if {$x1 <= $x0} {
            continue
        }
        set cuts {}
        if {[dict exists $blocked [$box yMin]]} {
            set cuts [lsort -integer -index 0 [dict get $blocked [$box yMin]]]
        }
        foreach cut $cuts {
            lassign $cut c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} {
                continue
            }
            if {$c0 > $x0} {
                lappend pieces [list [$box yMin] $x0 $c0 [$row getSite] [$row getOrient]]
            }
            set x0 [expr {max($x0, $c1)}]
        }
        if {$x1 > $x0} {
            lappend pieces [list [$box yMin] $x0 $x1 [$row getSite] [$row getOrient]]
        }
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $pieces]]
}

# Target height of a cell: the mean height of the fixed pins (partition and
# SRAM pins) on its nets, else the band's middle.
proc target_y {inst middle} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[[$owner getMaster] isBlock] && [$owner getPlacementStatus] in {FIRM LOCKED}} {
                lassign [$other getAvgXY] found x y
                if {$found} {
                    incr sum $y
                    incr count
                }
            }
        }
    }
    return [expr {$count ? $sum / $count : $middle}]
}

# Places cells in the band's free rows at the given fill, in the order of
# their target heights, rows from the band's south end and each row from its
# west end, then fixes them.
proc place_band {cells y0 y1 fill} {
    set middle [expr {($y0 + $y1) / 2}]
    set order [lsort -integer -index 0 [lmap inst $cells {list [target_y $inst $middle] $inst}]]
    set pieces [band_pieces $y0 $y1]
    set placed 0
    set piece_index 0
    set cursor ""
    foreach entry $order {
        set inst [lindex $entry 1]
        set cell_width [[$inst getMaster] getWidth]
        while {1} {
            if {$piece_index >= [llength $pieces]} {
                utl::error FLW 942 "The band from [expr {$y0 / double($::dbu)}] to [expr {$y1 / double($::dbu)}] um holds only $placed of [llength $cells] cells."
            }
            lassign [lindex $pieces $piece_index] y x0 x1 site orient
            if {$cursor eq ""} {
                set cursor $x0
            }
            if {$cursor + $cell_width <= $x1} {
                break
            }
            incr piece_index
            set cursor ""
        }
        $inst setLocation $cursor $y
        $inst setOrient $orient
        $inst setPlacementStatus FIRM
        set site_width [$site getWidth]
        set step [expr {int(ceil($cell_width / $fill / $site_width)) * $site_width}]
        set cursor [expr {$cursor + $step}]
        incr placed
    }
    return $placed
}

lassign [context_pin_span] pin_low pin_high
set fill 0.55
for {set row 0} {$row < 4} {incr row} {
    set base [expr {round([lindex $rows $row] * $::dbu)}]
    set cells [concat [slice_cells u_context/u_arbiter/g_row\[$row\].u_row] \
        [slice_cells u_context/u_mac_report/g_row\[$row\].u_row]]
    set count [place_band $cells [expr {$base + $pin_low}] [expr {$base + $pin_high}] $fill]
    utl::info FLW 943 "Placed $count cells of row $row's slices beside its context pins."
}

set contexts [insts_of_master $::context_master]
foreach {name group} [list u_mailbox_north [lrange $contexts 0 3] u_mailbox_south [lrange $contexts 4 7]] {
    lassign [insts_span $group] low high
    set count [place_band [slice_cells u_context/u_arbiter/$name] $low $high $fill]
    utl::info FLW 944 "Placed $count cells of $name beside its SRAM group."
}

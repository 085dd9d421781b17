# Routing supply and demand across the spine of a placed or routed top, for
# the track budget in the floorplan notes. Run with openroad on SPINE_ODB.
#
# Supply: at each horizontal cut, the tracks of every vertical layer within
# the spine, less the width that macro obstructions and supply shapes take
# on that layer at that height. Across each spine edge within each partition
# row, the same for the horizontal layers.
# Demand: the signal nets whose pins lie on both sides of the cut, with at
# least one pin inside the spine or its edge, counted by the module of the
# driving cell.

source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

lassign [partition_grid] west_x east_x rows width height
set spine_x0 [expr {$west_x + $width}]
set spine_x1 $east_x
set cuts [split $::env(SPINE_CUTS) ,]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# BLOCKED SPANS
# Per layer, the boxes of macro obstructions and pins and of supply shapes.
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    # Macros stand R0 or MY here, so an obstruction is shifted, or mirrored
    # in x within the master's width.
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        utl::error FLW 990 "[$inst getName] stands $orientation."
    }
    lassign [$inst getLocation] origin_x origin_y
    set master_width [$master getWidth]
    foreach obstruction [$master getObstructions] {
        set x0 [$obstruction xMin]
        set x1 [$obstruction xMax]
        if {$orientation eq "MY"} {
            lassign [list [expr {$master_width - $x1}] [expr {$master_width - $x0}]] x0 x1
        }
        dict lappend blocked [[$obstruction getTechLayer] getName] \
            [list [um [expr {$origin_x + $x0}]] [um [expr {$origin_y + [$obstruction yMin]}]] \
                 [um [expr {$origin_x + $x1}]] [um [expr {$origin_y + [$obstruction yMax]}]]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict lappend blocked [[$box getTechLayer] getName] \
                [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}

# Free width along a line from a to b at position at, on layer: the line
# runs in x when along is x, in y otherwise.
proc free_width {layer along at a b} {
    set spans {}
    if {[dict exists $::blocked $layer]} {
        foreach box [dict get $::blocked $layer] {
            lassign $box x0 y0 x1 y1
            if {$along eq "x" && $y0 <= $at && $at <= $y1} {
                lappend spans [list [expr {max($x0, $a)}] [expr {min($x1, $b)}]]
            } elseif {$along eq "y" && $x0 <= $at && $at <= $x1} {
                lappend spans [list [expr {max($y0, $a)}] [expr {min($y1, $b)}]]
            }
        }
    }
    set taken 0.0
    set reach $a
    foreach span [lsort -real -index 0 $spans] {
        lassign $span s0 s1
        if {$s1 <= $s0} {
            continue
        }
        set s0 [expr {max($s0, $reach)}]
        if {$s1 > $s0} {
            set taken [expr {$taken + $s1 - $s0}]
            set reach $s1
        }
    }
    return [expr {$b - $a - $taken}]
}

proc layer_pitch {layer} {
    return [um [[$::tech findLayer $layer] getPitch]]
}

# NET ENDS
# Pin positions of every signal net, and the module of its driver.
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set points {}
    set owner ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [um $x] [um $y]]
        if {[$iterm isOutputSignal]} {
            set name [[$iterm getInst] getName]
            set owner [join [lrange [split $name /] 0 end-1] /]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set owner [$iterm getInst]
                set owner [[$owner getMaster] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[$bterm getIoType] eq "INPUT"} {
            set owner port
        }
    }
    if {$owner eq ""} {
        set owner top
    }
    regsub -all {\\} $owner {} owner
    regsub -all {\[[0-9]+\]} $owner {[]} owner
    lappend nets [list $owner [$net getSigType] $points]
}

proc crossing {points along at low high} {
    set below 0
    set above 0
    set inside 0
    foreach point $points {
        lassign $point x y
        set position [expr {$along eq "x" ? $y : $x}]
        set across [expr {$along eq "x" ? $x : $y}]
        if {$position < $at} {
            set below 1
        } else {
            set above 1
        }
        if {$across >= $low && $across <= $high} {
            set inside 1
        }
    }
    return [expr {$below && $above && $inside}]
}

# HORIZONTAL CUTS
puts "HORIZONTAL CUTS ACROSS THE SPINE (x [format %.2f $spine_x0] to [format %.2f $spine_x1] um)"
foreach y $cuts {
    set supply {}
    set total 0
    foreach layer {M3 M5 M7} {
        set tracks [expr {int([free_width $layer x $y $spine_x0 $spine_x1] / [layer_pitch $layer])}]
        lappend supply "$layer $tracks"
        incr total $tracks
    }
    set counts {}
    set demand 0
    foreach entry $nets {
        lassign $entry owner type points
        if {$type eq "SIGNAL" && [crossing $points x $y $spine_x0 $spine_x1]} {
            dict incr counts $owner
            incr demand
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    puts [format "cut y %6.1f  tracks %s  total %d  nets %d" $y [join $supply ", "] $total $demand]
    foreach {owner count} [lrange $ranked 0 15] {
        puts [format "    %-52s %5d" $owner $count]
    }
}

# SPINE EDGES
puts "VERTICAL CUTS ALONG THE SPINE EDGES, PER PARTITION ROW"
foreach row_y $rows {
    set y0 $row_y
    set y1 [expr {$row_y + $height}]
    # Half a micron inside the spine, clear of the partitions' own obstructions.
    foreach {side x} [list west [expr {$spine_x0 + 0.5}] east [expr {$spine_x1 - 0.5}]] {
        set supply {}
        foreach layer {M2 M4 M6} {
            lappend supply "$layer [expr {int([free_width $layer y $x $y0 $y1] / [layer_pitch $layer])}]"
        }
        set demand 0
        foreach entry $nets {
            lassign $entry owner type points
            if {$type eq "SIGNAL" && [crossing $points y $x $y0 $y1]} {
                incr demand
            }
        }
        puts [format "row y %6.1f to %6.1f  %s edge  tracks %s  nets %d" $y0 $y1 $side [join $supply ", "] $demand]
    }
}
exit

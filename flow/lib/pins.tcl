# PORT QUERIES
# Ports whose names match pattern, buses in bit order.
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
            continue
        }
        set index -1
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    if {![llength $bits]} {
        utl::error FLW 911 "No port matches $pattern."
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Two buses of equal width, bit by bit.
proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        lappend merged {*}[concat $a $b]
    }
    return $merged
}

# EDGE PLACEMENT
# Places names in order along one die edge, evenly spaced between margin um from
# each corner and snapped to the layer's tracks: north to south on the east and
# west edges, west to east on the north and south edges.
proc place_edge_pins {side layer names {margin 1.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]

    set routing_layer [[ord::get_db_tech] findLayer $layer]
    set width [$routing_layer getWidth]
    set depth [expr {4 * $width}]
    set grid [$block findTrackGrid $routing_layer]
    set gap [expr {round($margin * $dbu)}]

    if {$side in {east west}} {
        set tracks [lsort -integer -decreasing [$grid getGridY]]
        set low [expr {$y0 + $gap}]
        set high [expr {$y1 - $gap}]
        set size [list [expr {$depth / double($dbu)}] [expr {$width / double($dbu)}]]
    } else {
        set tracks [lsort -integer [$grid getGridX]]
        set low [expr {$x0 + $gap}]
        set high [expr {$x1 - $gap}]
        set size [list [expr {$width / double($dbu)}] [expr {$depth / double($dbu)}]]
    }
    set tracks [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        utl::error FLW 913 "$count pins do not fit on the $side edge on $layer."
    }

    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {$count > 1 ? round($index * ([llength $tracks] - 1) / double($count - 1)) : 0}]]
        switch $side {
            east  { set location [list [expr {$x1 - $depth / 2}] $track] }
            west  { set location [list [expr {$x0 + $depth / 2}] $track] }
            north { set location [list $track [expr {$y1 - $depth / 2}]] }
            south { set location [list $track [expr {$y0 + $depth / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -pin_size $size \
            -location [lmap value $location {expr {$value / double($dbu)}}]
        incr index
    }
}

proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        utl::error FLW 912 "[llength $missing] ports have no place, among them [lrange $missing 0 4]."
    }
}

# Writes a small PNG of a placed database: partitions, SRAMs, keep-outs,
# the top's own cells and the pins. Run in openroad with PICTURE_ODB and
# PICTURE_PNG set. With PICTURE_CONGESTION naming a global route congestion
# report or a detailed route violation report, its boxes are drawn in place of
# the cells.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 3.0
set width [expr {int(ceil([$die dx] / double($dbu) * $scale))}]
set height [expr {int(ceil([$die dy] / double($dbu) * $scale))}]

set colours {
    background ffffff rows f0f0f0 partition b8b8b8 sram 6088c8 keepout f0c890
    cell 903030 clock 20a020 pin d02020 edge 404040 overflow ff3000
}
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] ? $::env(PICTURE_CONGESTION) : ""}]
set blank [string repeat [binary format H* [dict get $colours background]] $width]
set image [lrepeat $height $blank]

proc paint {x0 y0 x1 y1 colour {frame 0}} {
    upvar #0 image image width width height height dbu dbu scale scale colours colours
    set pixel [binary format H* [dict get $colours $colour]]
    set left [expr {max(0, int($x0 / double($dbu) * $scale))}]
    set right [expr {min($width - 1, int($x1 / double($dbu) * $scale))}]
    set top [expr {max(0, $height - 1 - int($y1 / double($dbu) * $scale))}]
    set bottom [expr {min($height - 1, $height - 1 - int($y0 / double($dbu) * $scale))}]
    set run [string repeat $pixel [expr {$right - $left + 1}]]
    for {set line $top} {$line <= $bottom} {incr line} {
        set row [lindex $image $line]
        if {!$frame || $line == $top || $line == $bottom} {
            set row [string replace $row [expr {3 * $left}] [expr {3 * $right + 2}] $run]
        } else {
            set row [string replace $row [expr {3 * $left}] [expr {3 * $left + 2}] $pixel]
            set row [string replace $row [expr {3 * $right}] [expr {3 * $right + 2}] $pixel]
        }
        lset image $line $row
    }
}

proc paint_box {box colour {frame 0}} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour $frame
}

# LAYERS, BACK TO FRONT
foreach row [$block getRows] {
    paint_box [$row getBBox] rows
}
foreach blockage [$block getBlockages] {
    paint_box [$blockage getBBox] keepout
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        paint_box $box clock 1
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set colour [expr {[$master getName] eq "cfr_subcarrier" ? "partition" : "sram"}]
        paint_box [$inst getBBox] $colour
        paint_box [$inst getBBox] edge 1
    } elseif {$congestion eq "" && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        paint $x $y $x $y cell
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            paint_box $box pin
        }
    }
}
paint_box $die edge 1

# OVERFLOW
# One box for each gcell edge or violation that the report lists, whatever its
# size.
if {$congestion ne ""} {
    set report [open $congestion]
    set boxes 0
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            paint {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] overflow
            incr boxes
        }
    }
    close $report
    utl::info FLW 945 "Drew $boxes boxes from $congestion."
}

# PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $image {
    append raw \x00 $row
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set out [open $::env(PICTURE_PNG) wb]
puts -nonewline $out $png
close $out
utl::info FLW 940 "Wrote $width x $height picture $::env(PICTURE_PNG)."

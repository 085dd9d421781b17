read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
set listed 30

# CELL AREA BY SQUARE
# Partitions, SRAMs, taps and fillers are left out, so a square in the
# spine reads the share of its area that standard cells take.
set area [dict create]
set owners [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    set square "$column $row"
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $square [expr {[dict exists $area $square] ? [dict get $area $square] + $cell_area : $cell_area}]

    # Flattened logic has no module in its name, and is counted as logic.
    set owner logic
    regexp {^(u_[A-Za-z_]+)[./]([A-Za-z_]+)} [$inst getName] -> module unit
    if {[info exists module]} {
        set owner "$module/$unit"
        unset module unit
    } elseif {[string match u_* [$inst getName]]} {
        set owner [lindex [split [$inst getName] ./] 0]
    }
    dict set owners $square $owner [expr {[dict exists $owners $square $owner] ? [dict get $owners $square $owner] + $cell_area : $cell_area}]
}
if {[dict size $area] == 0} {
    utl::error FLW 990 "No standard cells found in $::env(DENSITY_ODB)."
}

# DENSEST SQUARES
set squares {}
dict for {square value} $area {
    lappend squares [list $square [expr {100.0 * $value / ($bin * $bin)}]]
}
set squares [lsort -real -decreasing -index 1 $squares]
puts [format "%-16s %8s  %s" "square (um)" "cells %" "largest units (um2)"]
foreach entry [lrange $squares 0 [expr {$listed - 1}]] {
    lassign $entry square share
    lassign $square column row
    set units {}
    dict for {owner value} [dict get $owners $square] {
        lappend units [list $owner $value]
    }
    set text {}
    foreach unit [lrange [lsort -real -decreasing -index 1 $units] 0 2] {
        lappend text [format "%s %.1f" {*}$unit]
    }
    puts [format "%-16s %8.1f  %s" "[expr {int($column * $bin)}] [expr {int($row * $bin)}]" $share [join $text ", "]]
}

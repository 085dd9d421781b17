proc vt_count {flavour} {
    set count 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> found]} {
            continue
        }
        incr cells
        if {$found eq $flavour} {
            incr count
        }
    }
    return [list $count $cells]
}

# SETUP REPAIR
# ORFS leaves setup to the clock tree stage, but the top is judged on its
# placement, so the worst paths are repaired here, before legalization.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -repair_tns 100 -verbose

# SLVT SHARE
# Repair may swap freely to SLVT. Above the 25% budget, SLVT cells with the
# most slack go back to LVT until the share is under 24.5%.
set slvt_limit 0.245
lassign [vt_count SL] slvt cells
utl::info FLW 930 [format "SLVT after repair: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} {
            continue
        }
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend candidates [list $slack [$inst getName] [regsub {_SL$} $name _L]]
    }
    set excess [expr {$slvt - int($slvt_limit * $cells)}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
        lassign $entry slack inst_name lvt_master
        if {[[ord::get_db] findMaster $lvt_master] ne "NULL"} {
            replace_cell [get_cells $inst_name] $lvt_master
        }
    }
    estimate_parasitics -placement
    lassign [vt_count SL] slvt cells
    utl::info FLW 931 [format "SLVT after recovery: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

report_worst_slack -max -digits 1
report_tns -digits 1

# CELLS OVER MACROS
# Repair puts buffers on the straight line of a long net, over the partitions
# and SRAMs, where no rows run. Legalization then took them to the nearest free
# site in the crowded spine, which was up to 190 um away at the die's north and
# south ends (run 04). Each such cell is first moved sideways to the nearest
# row piece at its own height, so that legalization only settles it locally.
proc move_cells_off_macros {} {
    set block [ord::get_db_block]
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_ys [lsort -integer [dict keys $pieces]]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set over 0
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
                [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                set over 1
                break
            }
        }
        if {!$over} {
            continue
        }
        set width [$box getDX]
        set best ""
        foreach y $row_ys {
            set dy [expr {abs($y - [$box yMin])}]
            if {$best ne "" && $dy >= [lindex $best 1]} {
                continue
            }
            foreach piece [dict get $pieces $y] {
                lassign $piece x0 x1
                if {$x1 - $x0 < $width} {
                    continue
                }
                set x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                set cost [expr {$dy + abs($x - [$box xMin])}]
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $dy $cost $x $y]
                }
            }
        }
        if {$best ne ""} {
            $inst setLocation [lindex $best 2] [lindex $best 3]
            incr moved
        }
    }
    utl::info FLW 936 "Moved $moved cells off the macros to their nearest rows."
}
move_cells_off_macros

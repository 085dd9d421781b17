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

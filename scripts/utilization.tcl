set partition_target 58.0
set top_target 52.0
set band 3.0                    ;# percentage points either way
set max_channel 12.0            ;# um
if {[info exists ::env(UTILIZATION_BAND)]} {
    set band $::env(UTILIZATION_BAND)
}

foreach name {UTILIZATION_PARTITION_ODB UTILIZATION_TOP_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  cannot read [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 1
    }
}

proc open_block {odb design} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set chip [$db getChip]
    if {$chip eq "NULL" || [[$chip getBlock] getName] ne $design} {
        puts "FAIL  $odb does not hold $design"
        exit 1
    }
    return [$chip getBlock]
}

# Fillers and decaps are left out. Taps count, as in the floorplan check.
proc counts {master} {
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} {
        return 0
    }
    return [expr {![regexp {^(DECAP|FILLER)} [$master getName]]}]
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[counts $master]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return $area
}

# Row area outside placement blockages.
proc row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set blocked {}
        foreach blockage [$block getBlockages] {
            set keepout [$blockage getBBox]
            if {[$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin] &&
                [$keepout xMin] < [$box xMax] && [$keepout xMax] > [$box xMin]} {
                lappend blocked [list [expr {max([$keepout xMin], [$box xMin])}] \
                    [expr {min([$keepout xMax], [$box xMax])}]]
            }
        }
        set covered 0
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span from to
            set from [expr {max($from, $reach)}]
            if {$to > $from} {
                incr covered [expr {$to - $from}]
                set reach $to
            }
        }
        set area [expr {$area + (double([$box dx]) - $covered) * [$box dy]}]
    }
    return $area
}

# The die less the partitions and SRAMs, on which the outline was computed.
proc free_area {block} {
    set die [$block getDieArea]
    set area [expr {double([$die dx]) * [$die dy]}]
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
            incr macros
        }
    }
    if {$macros == 0} {
        puts "FAIL  [$block getName] holds no partitions or SRAMs to take out of the die"
        exit 1
    }
    return $area
}

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-24s %s" $item $detail]
    } else {
        incr failures
        puts [format "FAIL  %-24s %s" $item $detail]
    }
}

# The partition is judged on its rows, the top on its free area. The top's
# share of its rows is printed beside it and not judged.
proc judge_utilization {item block target area} {
    global band
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells [expr {[cell_area $block] / $dbu / $dbu}]
    set rows [expr {[row_area $block] / $dbu / $dbu}]
    if {$area eq "free"} {
        set free [expr {[free_area $block] / $dbu / $dbu}]
    } else {
        set free $rows
    }
    if {$cells <= 0 || $free <= 0 || $rows <= 0} {
        puts "FAIL  $item: no cells, no free area or no rows"
        exit 1
    }
    set percent [expr {100.0 * $cells / $free}]
    verdict [expr {abs($percent - $target) <= $band}] $item [format \
        "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" $percent $cells $free $target $band]
    if {$area eq "free"} {
        puts [format "NOTE  %-24s %.1f%% (%.0f of %.0f um2 outside keep-outs), not judged" \
            "top row utilization" [expr {100.0 * $cells / $rows}] $cells $rows]
    }
}

# UTILIZATION
set partition [open_block $::env(UTILIZATION_PARTITION_ODB) cfr_subcarrier]
judge_utilization "partition utilization" $partition $partition_target rows
set top [open_block $::env(UTILIZATION_TOP_ODB) jaslo_cfr]
judge_utilization "top free-area utilization" $top $top_target free

# CHANNELS
# The gap between each partition and the next one below it in its column.
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "cfr_subcarrier"} {
        lappend boxes [list [$inst getName] [$inst getBBox]]
    }
}
if {[llength $boxes] != 8} {
    puts "FAIL  the top holds [llength $boxes] partitions, expected 8"
    exit 1
}
set channels {}
foreach upper $boxes {
    lassign $upper upper_name upper_box
    set nearest ""
    foreach lower $boxes {
        lassign $lower lower_name lower_box
        if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box yMax] > [$upper_box yMin]} {
            continue
        }
        set gap [expr {([$upper_box yMin] - [$lower_box yMax]) / $dbu}]
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list $lower_name $gap]
        }
    }
    if {$nearest ne ""} {
        lappend channels [list "$upper_name over [lindex $nearest 0]" [lindex $nearest 1]]
    }
}
if {[llength $channels] != 6} {
    puts "FAIL  found [llength $channels] channels between stacked partitions, the floorplan has 6"
    exit 1
}
lassign [lindex [lsort -real -index 1 $channels] end] widest_name widest
verdict [expr {$widest <= $max_channel}] "channels" [format \
    "6 channels, widest %.2f um (%s), limit %.0f um" $widest $widest_name $max_channel]

if {$failures} {
    puts "FAIL  utilization: $failures misses"
    exit 1
}
puts "PASS  utilization"
exit 0

set limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}
set partition_count 8

foreach name {SLVT_PARTITION_ODB SLVT_TOP_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  cannot read [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 1
    }
}

# Fillers, decaps, taps and end caps carry no logic and are not counted.
proc is_logic {master} {
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
        return 0
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        return 0
    }
    return [expr {![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

# Counts {slvt all partitions} in one database.
proc count_cells {odb design} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set chip [$db getChip]
    if {$chip eq "NULL" || [[$chip getBlock] getName] ne $design} {
        puts "FAIL  $odb does not hold $design"
        exit 1
    }
    set block [$chip getBlock]
    set slvt 0
    set all 0
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "cfr_subcarrier"} {
            incr partitions
        }
        if {![is_logic $master]} {
            continue
        }
        incr all
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$all == 0} {
        puts "FAIL  no standard cells in $odb"
        exit 1
    }
    return [list $slvt $all $partitions]
}

lassign [count_cells $::env(SLVT_PARTITION_ODB) cfr_subcarrier] partition_slvt partition_all
lassign [count_cells $::env(SLVT_TOP_ODB) jaslo_cfr] top_slvt top_all top_partitions
if {$top_partitions != $partition_count} {
    puts "FAIL  the top holds $top_partitions partitions, expected $partition_count"
    exit 1
}
set block_slvt [expr {$partition_count * $partition_slvt + $top_slvt}]
set block_all [expr {$partition_count * $partition_all + $top_all}]

set failures 0
puts [format "%-22s %8s %8s %7s" level SLVT cells share]
foreach {level slvt all} [list cfr_subcarrier $partition_slvt $partition_all \
        "jaslo_cfr (own cells)" $top_slvt $top_all \
        "block, 8 + top" $block_slvt $block_all] {
    set share [expr {100.0 * $slvt / $all}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-22s %8d %8d %6.1f%%  %s, limit %.0f%%" $level $slvt $all $share $verdict $limit]
}
if {$failures} {
    puts "FAIL  SLVT share over $limit% at $failures levels"
    exit 1
}
puts "PASS  SLVT share"
exit 0

# Holds a placed database and its flow settings to the floorplan and scan
# targets. Run in openroad with CHECK_LEVEL (cfr_subcarrier or jaslo_cfr),
# CHECK_ODB and CHECK_REPORTS set. Exits 1 on any miss, and on anything that
# can't be read.

# TARGETS
set targets {
    cfr_subcarrier {utilization 58.0 max_routing_layer M5 supply_layer M5 scan_chains 4}
    jaslo_cfr      {utilization 52.0 max_routing_layer M7 supply_layer M9 scan_chains 4}
}
set utilization_tolerance 3.0   ;# percentage points either way
set max_channel 12.0            ;# um between neighbouring partitions
set sram_pin_keepout 1.0        ;# um, pin side of an SRAM
set sram_keepout 0.5            ;# um, other sides
set top_port_sides {
    clk_core west eq_* west
    fec_* east
    mac_* north
    apb_* south pclk south presetn south rst_core_n south scan_* south
}

set failures 0
set pended 0
proc pass {item detail} {
    puts [format "PASS  %-26s %s" $item $detail]
}
proc fail {item detail} {
    global failures pending level pended
    if {[dict exists $pending floorplan_${level}_$item]} {
        incr pended
        puts [format "PEND  %-26s %s (listed in signoff/pending)" $item $detail]
        return
    }
    incr failures
    puts [format "FAIL  %-26s %s" $item $detail]
}
proc note {item detail} {
    puts [format "NOTE  %-26s %s" $item $detail]
}

# Runs one group of checks. An error inside it fails that group even when its
# miss is listed as pending, since the row names a figure that was not measured.
proc check {item body} {
    global failures
    if {[catch {uplevel 1 $body} message]} {
        incr failures
        puts [format "FAIL  %-26s could not be checked: %s" $item $message]
    }
}

# INPUTS
foreach name {CHECK_LEVEL CHECK_ODB CHECK_REPORTS PROJECT_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)

# PENDING MISSES
# A miss listed in signoff/pending under floorplan_LEVEL_ITEM, with its
# figure, is reported but does not fail the check, so that work can land
# with it as the sign-off command allows for its own checks.
set pending {}
set pending_file $::env(PROJECT_ROOT)/signoff/pending
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S} $line -> key]} {
            dict set pending $key 1
        }
    }
    close $handle
}
if {![dict exists $targets $level]} {
    puts "FAIL  no targets for level $level"
    exit 1
}
set target [dict get $targets $level]
set config $::env(PROJECT_ROOT)/flow/$level/config.mk
foreach file [list $::env(CHECK_ODB) $config] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  $::env(CHECK_ODB) holds no block"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "Checking $level in $::env(CHECK_ODB)"

# Flow settings as make sees them in the level's config.
proc flow_setting {name} {
    global config
    set value [exec make --no-print-directory -s -f $config \
        --eval "print-setting: ; @echo \$($name)" print-setting]
    return [string trim $value]
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc is_physical_only {master} {
    return [expr {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}]
}

# ROUTING LAYERS
check routing_layers {
    set expected [dict get $target max_routing_layer]
    set setting [flow_setting MAX_ROUTING_LAYER]
    if {$setting eq $expected} {
        pass routing_layers "MAX_ROUTING_LAYER = $setting"
    } else {
        fail routing_layers "MAX_ROUTING_LAYER is '$setting', the target is $expected"
    }

    set tech [ord::get_db_tech]
    set ceiling [[$tech findLayer $expected] getRoutingLevel]
    set supply [dict get $target supply_layer]
    set high {}
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict set supply_layers [$layer getName] 1
                } elseif {[$layer getRoutingLevel] > $ceiling} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    if {[llength $high]} {
        fail signal_pin_layers "[llength $high] signal pins above $expected: [lrange $high 0 4]"
    } else {
        pass signal_pin_layers "every signal pin at or below $expected"
    }
    if {[dict keys $supply_layers] eq [list $supply]} {
        pass supply_pin_layers "supply pins on $supply"
    } else {
        fail supply_pin_layers "supply pins on {[dict keys $supply_layers]}, the target is $supply"
    }
}

# UTILIZATION
# Standard cells, taps included and fillers and decaps left out. The
# partition's area is its rows outside keep-outs. The top's is its free area,
# the die less the partitions and SRAMs, on which the outline was computed.
# The top's share of its rows outside keep-outs is printed as a note and is
# not judged.
proc placeable_area {} {
    global block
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

proc free_area {} {
    global block die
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
        error "no partitions or SRAMs to take out of the die"
    }
    return $area
}

check utilization {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    set rows [expr {[placeable_area] / $dbu / $dbu}]
    if {$level eq "jaslo_cfr"} {
        set free [expr {[free_area] / $dbu / $dbu}]
        set measure "of the free area"
    } else {
        set free $rows
        set measure "of the rows"
    }
    if {$free <= 0 || $rows <= 0} {
        error "no free area or no rows"
    }
    set percent [expr {100.0 * $cell_area / $free}]
    set goal [dict get $target utilization]
    set detail [format "%.1f%% %s (%.0f of %.0f um2), target %.0f%% within %.0f points" \
        $percent $measure $cell_area $free $goal $utilization_tolerance]
    if {abs($percent - $goal) <= $utilization_tolerance} {
        pass utilization $detail
    } else {
        fail utilization $detail
    }
    if {$level eq "jaslo_cfr"} {
        note row_utilization [format "%.1f%% of the rows outside keep-outs (%.0f of %.0f um2), not judged" \
            [expr {100.0 * $cell_area / $rows}] $cell_area $rows]
    }
}

# Signal pins of an instance or of the block, as {name box}.
proc inst_signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [list [[$iterm getMTerm] getName] [$iterm getBBox]]
    }
    return $pins
}

# The edge of box that a pin box touches, or "inside".
proc edge_of {box pin} {
    set slack 10
    if {[$pin xMax] >= [$box xMax] - $slack} { return east }
    if {[$pin xMin] <= [$box xMin] + $slack} { return west }
    if {[$pin yMax] >= [$box yMax] - $slack} { return north }
    if {[$pin yMin] <= [$box yMin] + $slack} { return south }
    return inside
}

proc wrong_side {pins box side} {
    set wrong {}
    foreach pin $pins {
        lassign $pin name pin_box
        if {[edge_of $box $pin_box] ne $side} {
            lappend wrong $name
        }
    }
    return $wrong
}

# SCAN CHAIN TRACING
# From a net, through buffers and inverters, to the next SI pin or port.
proc next_stage {net} {
    # Repair may split a flop's output net into a buffer tree, so every net
    # below it through buffers and inverters is searched, nearest first.
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 256} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm $loads {
            if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                return [list latch [$iterm getInst]]
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list none ""]
}

# Returns the chain's length in flops, the port that it reaches and its flops
# and lockup latches in order.
proc trace_chain {in_port} {
    global block
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list 0 "" {}]
    }
    set net [$bterm getNet]
    set length 0
    set stages {}
    while {1} {
        lassign [next_stage $net] kind what
        switch $kind {
            port { return [list $length $what $stages] }
            flop {
                incr length
                lappend stages $what
                set net [[$what findITerm QN] getNet]
                if {$net eq "NULL" || $length > 100000} {
                    return [list $length "" $stages]
                }
            }
            latch {
                lappend stages $what
                set net [[$what findITerm Q] getNet]
                if {$net eq "NULL" || [llength $stages] > 100000} {
                    return [list $length "" $stages]
                }
            }
            default { return [list $length "" $stages] }
        }
    }
}

# The clock source of a flop or latch: a port, or the first cell on the way
# back that is not a buffer, an inverter or a clock gate (a divider's mux).
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    return unknown
}

# Where two neighbouring flops of a chain have different clock sources, a
# lockup latch on the first one's clock must stand between them. Returns the
# places where one is missing or on the wrong clock, and the count of clock
# changes.
proc check_lockups {stages} {
    set missing {}
    set changes 0
    set previous ""
    set latch ""
    foreach stage $stages {
        if {[string match DLL* [[$stage getMaster] getName]]} {
            set latch $stage
            continue
        }
        set source [clock_source $stage]
        if {$previous ne "" && $source ne [lindex $previous 1]} {
            incr changes
            if {$latch eq "" || [clock_source $latch] ne [lindex $previous 1]} {
                lappend missing "[[lindex $previous 0] getName] -> [$stage getName]"
            }
        } elseif {$latch ne ""} {
            lappend missing "needless latch [$latch getName]"
        }
        set previous [list $stage $source]
        set latch ""
    }
    return [list $missing $changes]
}

# The flow claims its chains are stitched when a stitch step ran and wrote
# its report, or when a placement hook of the config calls the stitcher.
proc stitch_claimed {} {
    if {[file exists $::env(CHECK_REPORTS)/scan_chains.txt]} {
        return 1
    }
    foreach hook {POST_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL POST_DETAIL_PLACE_TCL} {
        set script [flow_setting $hook]
        if {$script ne "" && [file readable $script]} {
            set handle [open $script]
            set text [read $handle]
            close $handle
            if {[string match *scan_stitch_chain* $text]} {
                return 1
            }
        }
    }
    return 0
}

proc check_own_chains {chains} {
    set stitched 0
    set broken {}
    set lengths {}
    foreach chain $chains {
        lassign [trace_chain "scan_in\[$chain\]"] length out stages
        if {$out eq "scan_out\[$chain\]" && $length > 0} {
            lassign [check_lockups $stages] missing changes
            if {[llength $missing]} {
                lappend broken "$chain (lockup latch missing or wrong: [lrange $missing 0 2])"
            } else {
                incr stitched
                lappend lengths $length
            }
        } elseif {$length > 0} {
            lappend broken "$chain ($length flops to '$out')"
        }
    }
    set scan_flops 0
    set loose 0
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
            if {[[$inst findITerm SI] getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    return [list $stitched $broken $lengths $scan_flops $loose]
}

# A port net reaches an instance pin, directly or through port buffers.
proc next_stage_to_pin {net pin} {
    for {set hop 0} {$hop < 64} {incr hop} {
        if {[$pin getNet] eq $net} {
            return 1
        }
        set follow ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set follow [[$inst findITerm Y] getNet]
            }
        }
        if {$follow eq "" || $follow eq "NULL"} {
            return 0
        }
        set net $follow
    }
    return 0
}

# PARTITION
if {$level eq "cfr_subcarrier"} {
    check pin_sides {
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins [list [$bterm getName] [$bterm getBBox]]
        }
        set wrong [wrong_side $pins $die east]
        if {[llength $wrong]} {
            fail pin_sides "[llength $wrong] of [llength $pins] signal pins off the spine (east) edge: [lrange $wrong 0 4]"
        } else {
            pass pin_sides "all [llength $pins] signal pins on the spine (east) edge"
        }
    }

    check macros {
        set blocks 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                incr blocks
            }
        }
        if {$blocks} {
            fail macros "$blocks macros in the partition, which the floorplan does not have"
        } else {
            note macros "no macros in the partition, so no keep-out or orientation applies"
        }
    }

    check scan_chains {
        set wanted [dict get $target scan_chains]
        source $::env(PROJECT_ROOT)/flow/cfr_subcarrier/setup.tcl
        if {$::scan_chain_count != $wanted} {
            fail scan_setting "the flow asks for $::scan_chain_count chains, the target is $wanted"
        }
        set chains {}
        for {set chain 0} {$chain < $wanted} {incr chain} {
            lappend chains $chain
        }
        lassign [check_own_chains $chains] stitched broken lengths scan_flops loose
        if {$stitched == $wanted && $loose == 0 && ![llength $broken]} {
            pass scan_chains "$stitched chains of {$lengths} flops, every one of $scan_flops scan flops stitched"
        } elseif {$stitched == 0 && ![llength $broken] && ![stitch_claimed]} {
            note scan_chains "not stitched yet, and the flow does not claim it ($scan_flops scan flops)"
        } else {
            fail scan_chains "$stitched of $wanted chains stitched, $loose of $scan_flops scan flops loose, broken: {$broken}"
        }
    }
}

# TOP LEVEL
if {$level eq "jaslo_cfr"} {
    source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
    set partitions [insts_of_master $::partition_master]
    set srams [concat [insts_of_master $::context_master] [insts_of_master $::schedule_master]]
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

    check partition_count {
        if {[llength $partitions] == $::partition_count && [llength $srams] == 10} {
            pass partition_count "[llength $partitions] partitions and [llength $srams] SRAMs"
        } else {
            fail partition_count "[llength $partitions] partitions and [llength $srams] SRAMs, the target is 8 and 10"
        }
    }

    # The crossbar and the MAC report's word select are built as one slice
    # beside each row of partitions. A flat synthesis would merge the slices
    # and bring back buses from every partition to each bank.
    check row_slices {
        set slices {}
        for {set row 0} {$row < 4} {incr row} {
            lappend slices u_context/u_arbiter/g_row\[$row\].u_row u_context/u_mac_report/g_row\[$row\].u_row
        }
        lappend slices u_context/u_arbiter/u_mailbox_north u_context/u_arbiter/u_mailbox_south
        set counts {}
        foreach inst [$block getInsts] {
            # odb keeps the escapes of bus brackets in hierarchical names
            set name [string map {\\ {}} [$inst getName]]
            foreach slice $slices {
                if {[string first $slice/ $name] == 0} {
                    dict incr counts $slice
                }
            }
        }
        set missing [lmap slice $slices {expr {[dict exists $counts $slice] ? [continue] : $slice}}]
        if {[llength $missing]} {
            fail row_slices "no cells in [join $missing {, }]"
        } else {
            pass row_slices "[llength $slices] slices of the crossbar, MAC report and mailbox, {[dict values $counts]} cells"
        }
    }

    check partition_orientation {
        set wrong {}
        foreach inst $partitions {
            set box [$inst getBBox]
            set column [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "west" : "east"}]
            set expected [expr {$column eq "west" ? "R0" : "MY"}]
            if {[$inst getOrient] ne $expected || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
            }
        }
        if {[llength $wrong]} {
            fail partition_orientation "not R0 west and MY east, or not fixed: $wrong"
        } else {
            pass partition_orientation "west column R0, east column MY, all fixed"
        }
    }

    check partition_pin_sides {
        set wrong {}
        set count 0
        foreach inst $partitions {
            set box [$inst getBBox]
            set spine [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "east" : "west"}]
            set pins [inst_signal_pins $inst]
            incr count [llength $pins]
            foreach name [wrong_side $pins $box $spine] {
                lappend wrong "[$inst getName]/$name"
            }
        }
        if {[llength $wrong]} {
            fail partition_pin_sides "[llength $wrong] partition pins off the spine edge: [lrange $wrong 0 4]"
        } else {
            pass partition_pin_sides "all $count partition signal pins on the spine edge"
        }
    }

    check channels {
        set widest 0.0
        set crowded {}
        set pairs 0
        foreach a $partitions {
            foreach b $partitions {
                set upper [$a getBBox]
                set lower [$b getBBox]
                if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} {
                    continue
                }
                set gap [expr {[$upper yMin] - [$lower yMax]}]
                set nearer 1
                foreach c $partitions {
                    set other [$c getBBox]
                    if {[$other xMin] == [$upper xMin] && [$other yMin] >= [$lower yMax] &&
                        [$other yMax] <= [$upper yMin]} {
                        set nearer 0
                    }
                }
                if {!$nearer} {
                    continue
                }
                incr pairs
                set widest [expr {max($widest, [um $gap])}]
                foreach inst [$block getInsts] {
                    set cell [$inst getBBox]
                    if {![[$inst getMaster] isBlock] && [$cell yMin] < [$upper yMin] &&
                        [$cell yMax] > [$lower yMax] && [$cell xMin] < [$upper xMax] &&
                        [$cell xMax] > [$upper xMin]} {
                        lappend crowded [$inst getName]
                    }
                }
            }
        }
        if {$pairs != 6} {
            fail channels "found $pairs channels between stacked partitions, the floorplan has 6"
        } elseif {$widest > $max_channel} {
            fail channels [format "widest channel %.2f um, the limit is %.0f um" $widest $max_channel]
        } elseif {[llength $crowded]} {
            fail channels "[llength $crowded] cells in the channels: [lrange $crowded 0 4]"
        } else {
            pass channels [format "6 channels, widest %.2f um (limit %.0f), no cells in them" $widest $max_channel]
        }
    }

    check sram_orientation {
        set wrong {}
        foreach inst $srams {
            set box [$inst getBBox]
            set sides [lsort -unique [lmap pin [inst_signal_pins $inst] {edge_of $box [lindex $pin 1]}]]
            if {[$inst getOrient] ne "R0" || $sides ne "west" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lappend wrong "[$inst getName] [$inst getOrient] pins {$sides}"
                continue
            }
            set x [expr {[$box xMin] - round(2.0 * $dbu)}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set facing 0
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {$x >= [$row_box xMin] && $x <= [$row_box xMax] &&
                    $y >= [$row_box yMin] && $y <= [$row_box yMax]} {
                    set facing 1
                }
            }
            if {!$facing} {
                lappend wrong "[$inst getName] faces no rows"
            }
        }
        if {[llength $wrong]} {
            fail sram_orientation $wrong
        } else {
            pass sram_orientation "[llength $srams] SRAMs R0 and fixed, pins west, facing rows of logic"
        }
    }

    check sram_keepouts {
        if {$::pin_keepout < $sram_pin_keepout || $::macro_keepout < $sram_keepout} {
            fail keepout_setting "the flow keeps $::pin_keepout and $::macro_keepout um, the target is $sram_pin_keepout and $sram_keepout"
        }
        set near {}
        foreach sram $srams {
            set box [$sram getBBox]
            set x0 [expr {[$box xMin] - round($sram_pin_keepout * $dbu)}]
            set x1 [expr {[$box xMax] + round($sram_keepout * $dbu)}]
            set y0 [expr {[$box yMin] - round($sram_keepout * $dbu)}]
            set y1 [expr {[$box yMax] + round($sram_keepout * $dbu)}]
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [is_physical_only $master] || ![$inst isPlaced]} {
                    continue
                }
                set cell [$inst getBBox]
                if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                    lappend near "[$inst getName] by [$sram getName]"
                }
            }
        }
        if {[llength $near]} {
            fail sram_keepouts "[llength $near] cells inside a keep-out: [lrange $near 0 2]"
        } else {
            pass sram_keepouts "no logic cell within $sram_pin_keepout um of a pin edge or $sram_keepout um of another edge"
        }
    }

    check port_sides {
        set wrong {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set side ""
            foreach {pattern edge} $top_port_sides {
                if {[string match $pattern $name]} {
                    set side $edge
                    break
                }
            }
            incr count
            if {$side eq ""} {
                lappend wrong "$name (no side)"
            } elseif {[edge_of $die [$bterm getBBox]] ne $side} {
                lappend wrong "$name (not $side)"
            }
        }
        if {[llength $wrong]} {
            fail port_sides "[llength $wrong] ports: [lrange $wrong 0 4]"
        } else {
            pass port_sides "all $count signal ports on their edges"
        }
    }

    check scan_chains {
        set per_partition [dict get $target scan_chains]
        if {$::scan_partition_chains != $per_partition} {
            fail scan_setting "the flow counts $::scan_partition_chains chains a partition, the target is $per_partition"
        }
        set wrong {}
        foreach inst $partitions {
            regexp {([0-9]+)$} [$inst getName] -> index
            for {set chain 0} {$chain < $per_partition} {incr chain} {
                set port [$block findBTerm "scan_in\[[expr {$per_partition * $index + $chain}]\]"]
                set pin [$inst findITerm "scan_in\[$chain\]"]
                if {$port eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
                    lappend wrong "[$inst getName]/scan_in\[$chain\]"
                    continue
                }
                lassign [next_stage_to_pin [$port getNet] $pin] reached
                if {!$reached} {
                    lappend wrong "[$inst getName]/scan_in\[$chain\]"
                }
                set out [$inst findITerm "scan_out\[$chain\]"]
                set out_port "scan_out\[[expr {$per_partition * $index + $chain}]\]"
                if {$out eq "NULL" || [$out getNet] eq "NULL" ||
                    [lindex [next_stage [$out getNet]] 1] ne $out_port} {
                    lappend wrong "[$inst getName]/scan_out\[$chain\]"
                }
            }
        }
        if {[llength $wrong]} {
            fail partition_chains "[llength $wrong] partition chain ends not on their ports: [lrange $wrong 0 4]"
        } else {
            pass partition_chains "[expr {$per_partition * [llength $partitions]}] partition chains reach their ports"
        }

        lassign [check_own_chains $::scan_top_chains] stitched broken lengths scan_flops loose
        if {$stitched == [llength $::scan_top_chains] && $loose == 0 && ![llength $broken]} {
            pass top_chains "$stitched chains of {$lengths} flops"
        } elseif {$stitched == 0 && ![llength $broken] && ![stitch_claimed]} {
            note top_chains "top chains [join $::scan_top_chains ,] not stitched yet, and the flow does not claim it ($scan_flops scan flops)"
        } else {
            fail top_chains "$stitched of [llength $::scan_top_chains] stitched, $loose of $scan_flops loose, broken: {$broken}"
        }
    }
}

# VERDICT
if {$failures} {
    puts "check_floorplan $level: $failures FAILED"
    exit 1
}
puts "check_floorplan $level: PASSED[expr {$pended ? " with $pended pending" : ""}]"
exit 0

# CLOCK DOMAIN OF A FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to a
# clock port or a bypass mux of the clock generator. In shift mode every
# core-family flop runs on clk_core, but each mux output is a tree of its own,
# so the chains treat the divided domains as separate clocks.
proc scan_clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[dict exists $::scan_clock_muxes [$source getName]]} {
            return [dict get $::scan_clock_muxes [$source getName]]
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 950 "No clock root found for [$inst getName]."
}

proc scan_location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SNAKE ORDER
# Strips of about strip um from south to north, walked west to east and back.
proc scan_snake {flops {strip 10.0}} {
    if {![llength $flops]} {
        return {}
    }
    set located [lmap inst $flops {concat [list $inst [$inst getName]] [scan_location $inst]}]
    set located [lsort -real -index 3 [lsort -index 1 $located]]
    set low [lindex $located 0 3]
    set high [lindex $located end 3]
    set strips [expr {max(1, round(($high - $low) / $strip))}]
    set height [expr {max(($high - $low) / $strips, 1e-3)}]

    set rows [lrepeat $strips {}]
    foreach flop $located {
        set row [expr {min($strips - 1, int(([lindex $flop 3] - $low) / $height))}]
        lset rows $row [concat [lindex $rows $row] [list $flop]]
    }
    set order {}
    for {set row 0} {$row < $strips} {incr row} {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real $direction -index 2 [lindex $rows $row]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# CHAIN ORDER
# The core family is walked as one sequence: clk_core flops in the spine from
# south to north, the equalizer port registers of the west strip from north to
# south, then the clk_div2 and clk_div4 flops. The sequence is cut into
# core_chains chains of equal length, and the pclk flops form the last chain.
# Returns the chains as lists of {flop domain} pairs.
proc scan_order_top_chains {core_chains west_edge} {
    set block [ord::get_db_block]
    set groups [dict create clk_core {} west {} clk_div2 {} clk_div4 {} pclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            continue
        }
        set domain [scan_clock_domain $inst]
        if {![dict exists $groups $domain]} {
            utl::error FLW 951 "Flop [$inst getName] is on clock $domain, which has no chain."
        }
        if {$domain eq "clk_core" && [lindex [scan_location $inst] 0] < $west_edge} {
            dict lappend groups west $inst
        } else {
            dict lappend groups $domain $inst
        }
    }

    set sequence {}
    foreach inst [scan_snake [dict get $groups clk_core]] {
        lappend sequence [list $inst clk_core]
    }
    set west [lmap inst [dict get $groups west] {list $inst [lindex [scan_location $inst] 1]}]
    foreach entry [lsort -real -decreasing -index 1 $west] {
        lappend sequence [list [lindex $entry 0] clk_core]
    }
    foreach domain {clk_div2 clk_div4} {
        foreach inst [scan_snake [dict get $groups $domain]] {
            lappend sequence [list $inst $domain]
        }
    }

    set chains {}
    set total [llength $sequence]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend chains [lrange $sequence [expr {$chain * $total / $core_chains}] \
            [expr {($chain + 1) * $total / $core_chains - 1}]]
    }
    lappend chains [lmap inst [scan_snake [dict get $groups pclk]] {list $inst pclk}]
    return $chains
}

# CHAIN STITCH WITH LOCKUP LATCHES
# Where the clock changes along a chain, the QN of the last flop of one domain
# passes through a latch that is transparent while that flop's clock is low,
# so that the next domain samples it half a cycle later whatever the skew
# between the two trees.
proc scan_stitch_chain_with_lockups {in_port out_port chain} {
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $::scan_lockup_master]
    if {$latch_master eq "NULL"} {
        utl::error FLW 952 "No master $::scan_lockup_master is loaded."
    }

    set net [scan_port_input_net $in_port]
    set previous ""
    set lockups 0
    foreach entry $chain {
        lassign $entry flop domain
        if {$previous ne "" && $domain ne [lindex $previous 1]} {
            set source [lindex $previous 0]
            set name scan_lockup_[string map {[ _ ] {}} $in_port]_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set box [$source getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$flop findITerm SI] connect $net
        set net [scan_output_net $flop]
        set previous $entry
    }

    # A scan-out port is driven through a buffer of its own beside the last
    # stage. The divider flops close the last core chain, and their outputs
    # are kept clock-generator nets: wired straight to the port, the net ran
    # from mid-height to the south edge and the setup repair stopped on it
    # (RSZ-3006, a kept load). The buffer also gives every scan-out port a
    # driver of its own, as sign-off asks of each output.
    set port [$block findBTerm $out_port]
    set old [$port getNet]
    set buffer NULL
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set old [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
        }
    }
    if {$buffer eq "NULL"} {
        $port disconnect
        set name scan_out_buffer_[string map {[ _ ] {}} $out_port]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer_master] $name]
        set port_net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $port_net
        $port connect $port_net
    }
    if {$old ne "NULL"} {
        scan_remove_ties $old
    }
    set box [[lindex $previous 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    return $lockups
}

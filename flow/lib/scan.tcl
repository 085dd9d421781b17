# FLOP SWAP
# DFFHQN becomes the SDFH of the same drive and Vt, under the same name. The two
# masters differ in pins, so the instance is rebuilt rather than swapped.
# Flops whose names match one of keep stay plain (synchronizer stages).
proc scan_swap_flops {enable_port {keep {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        utl::error FLW 901 "Scan enable port $enable_port has no net."
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        if {[scan_name_matches $name $keep]} {
            continue
        }

        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }

    utl::info FLW 902 "Swapped $swapped flops to scan flops."
    return $swapped
}

proc scan_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# CHAIN ORDER
# Scan flops with a free SI pin, cut into count bands of equal size from south
# to north. Each band is walked as a snake in strips of about strip um, starting
# and ending at the east side, where the scan ports are.
proc scan_chains_by_location {count {strip 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend flops [list $inst $x $y [$inst getName]]
    }
    set flops [lsort -real -index 2 [lsort -index 3 $flops]]

    set chains {}
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $flops $first $last]

        set low [lindex $band 0 2]
        set high [lindex $band end 2]
        set strips [expr {max(2, 2 * round(($high - $low) / $strip / 2.0))}]
        set height [expr {max(($high - $low) / $strips, 1e-3)}]

        set rows [lrepeat $strips {}]
        foreach flop $band {
            set row [expr {min($strips - 1, int(([lindex $flop 2] - $low) / $height))}]
            lset rows $row [concat [lindex $rows $row] [list $flop]]
        }

        set order {}
        for {set row 0} {$row < $strips} {incr row} {
            set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
            foreach flop [lsort -real $direction -index 1 [lindex $rows $row]] {
                lappend order [lindex $flop 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# CHAIN STITCH
# in_port feeds the first SI, each QN the next SI, and the last QN drives
# out_port in place of the tie that the RTL left on it. Input and output port
# buffers from the flow are kept.
proc scan_stitch_chain {in_port out_port flops} {
    set block [ord::get_db_block]

    set net [scan_port_input_net $in_port]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [scan_output_net $flop]
    }

    set sink [$block findBTerm $out_port]
    set old [$sink getNet]
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set sink [[$driver getInst] findITerm A]
            set old [$sink getNet]
        }
    }
    $sink disconnect
    $sink connect $net
    if {$old ne "NULL"} {
        scan_remove_ties $old
    }
}

proc scan_port_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# A net left with only tie cells on it goes, with the ties.
proc scan_remove_ties {net} {
    set ties {}
    foreach iterm [$net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
        lappend ties [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# CHAIN REPORT
# SDFH has only QN, so every stage inverts: a bit shifted in at scan_in comes
# out at scan_out inverted when the chain is odd in length.
proc scan_write_report {file ports chains} {
    set out [open $file w]
    foreach pair $ports chain $chains {
        lassign $pair in_port out_port
        puts $out [format "%-12s %-12s %6d  %s ... %s" $in_port $out_port [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    close $out
}

# CLOCK TREE SETTINGS
set ::clock_muxes {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell}
set ::forwarding_buffers {u_fec_clk_buffer/u_cell u_mac_clk_buffer/u_cell}
set ::partition_root_buffer BUFx24_ASAP7_75t_L
set ::partition_pin_buffer BUFx12_ASAP7_75t_L
set ::divider_root_buffer BUFx4_ASAP7_75t_SL
set ::divider_buffers {u_clock_gen/u_div2_buffer/u_cell u_clock_gen/u_div4_buffer/u_cell}
set ::clock_delay_cell BUFx4_ASAP7_75t_L
set ::clock_goal_cap 500.0         ;# ps at SS, latest goal, 100 ps of skew above the equalizer's 400
set ::equalizer_goal 400.0         ;# ps at SS, where the equalizer's own flops clock
set ::equalizer_registers u_eq_port/*

# LEAF NETS OF A TREE
# Nets below root, through buffers and inverters, that clock at least one
# register. Nets behind clock gates are left out.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_leaf_net {root iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [leaf_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "No leaf net found below [$root getName]."
    }
    return $best
}

# ARRIVALS
# Mean, least and greatest clock arrival of each clock's registers at one
# corner, as sign-off measures them, and the arrival at each partition's
# clock pin.
proc clock_register_arrivals {corner} {
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        if {[llength $times]} {
            dict set result $clock [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    return $result
}

proc pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $pin_name]]
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    return [expr {[dict get $found $clock $corner] * 1e12}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# DIVIDERS
# The flops whose outputs drive the divided clocks' buffers, through the
# inverter that a QN-only flop brings.
proc divider_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach name $::divider_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 978 "No divider buffer $name."
        }
        while {![[$inst getMaster] isSequential]} {
            set input [lindex [lmap iterm [$inst getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] 0]
            set inst [[[$input getNet] getFirstOutput] getInst]
        }
        lappend flops $inst
    }
    return $flops
}

# CLOCK GATE CLONES
# A gate whose registers spread over more than one square of span um gets a
# copy for each square that holds some of them, or for each band of about
# max_sinks registers within a square, placed at their centre. Each gated
# tree is then local, so that it stays level with the free branches.
proc clone_clock_gates {max_sinks span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round($span * $dbu)}]
    set clones 0
    set cloned 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set squares {}
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                dict lappend squares [list [expr {$x / $grid}] [expr {$y / $grid}]] [list $iterm $x $y]
                incr count
            }
        }
        if {$count <= $max_sinks && [dict size $squares] == 1} {
            continue
        }

        set groups {}
        dict for {square sinks} $squares {
            set sinks [lsort -integer -index 2 $sinks]
            set bands [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
            set size [expr {int(ceil([llength $sinks] / double($bands)))}]
            for {set band 0} {$band < $bands} {incr band} {
                lappend groups [lrange $sinks [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
            }
        }
        set first 1
        foreach members $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
            if {$first} {
                $inst setLocation $x $y
                set first 0
                continue
            }
            set name clock_gate_clone_$clones
            set clone [odb::dbInst_create $block $master $name]
            set clone_net [odb::dbNet_create $block ${name}_clock]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr cloned
    }
    utl::info FLW 975 "Cloned $cloned clock gates into $clones more."
}

# DELAY STAGES
# Puts stages buffers in a chain ahead of the given pins (timer pins, which
# share one net), at the first pin's place. Detailed placement legalizes
# them afterwards. The pins are handled as objects, since odb and the timer
# escape the bus brackets in instance names differently.
proc delay_pins {pins stages cell} {
    set first [lindex $pins 0]
    lassign [[[sta::sta_to_db_pin $first] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $first] -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay_buffer -net_name clock_delay_net
        incr ::clock_delay_count
    }
}

# LEAF GROUPS
# The registers of each clock grouped by the net that clocks them, with
# their mean arrival at the slow corner: {net {clock mean entry equalizer}},
# equalizer set where every register of the group is an equalizer port
# register. A group is
# delayed at its entry: the input of the buffer or gate that drives the net
# where that drives registers alone, else the registers' own pins. Each
# partition's clock pin is a group of its own, entered at its pin buffer,
# whose arrival counts the partition's insertion delay. The divider flops
# stand at the root and are left out.
proc leaf_groups {family insertion} {
    set clocks {}
    set times {}
    set members {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ni $family} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getInst] getName] in $::divider_names} {
                continue
            }
            set net [[$iterm getNet] getName]
            dict set clocks $net $clock
            dict lappend times $net [expr {[dict get $corners slow] * 1e12}]
            dict lappend members $net $pin
        }
    }
    set groups {}
    dict for {name clock} $clocks {
        set values [dict get $times $name]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set equalizer 1
        foreach pin [dict get $members $name] {
            if {![string match $::equalizer_registers [get_full_name $pin]]} {
                set equalizer 0
                break
            }
        }
        dict set groups $name [list $clock $mean [group_entry [dict get $members $name]] $equalizer]
    }
    if {"clk_core" in $family} {
        foreach inst [insts_of_master $::partition_master] {
            set pin [$inst getName]/clk_core
            set arrival [pin_arrival $pin clk_core slow]
            if {$arrival ne ""} {
                dict set groups partition:[$inst getName] \
                    [list clk_core [expr {$arrival + $insertion}] [get_pins [$inst getName]_clock_buffer/A] 0]
            }
        }
    }
    return $groups
}

proc group_entry {pins} {
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        return $pins
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|ICG)} $master]} {
        return $pins
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $load_cell ref_name]] && ![string match clkload* [get_name $load_cell]]} {
            return $pins
        }
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq $input} {
            return [list $pin]
        }
    }
    return $pins
}

# LIFT TO GOAL
# Every group earlier than goal by more than tolerance gets a chain of delay
# stages at its entry, and the equalizer port registers toward the
# equalizer's own 400 ps instead. The first round takes a stage as stage_ps,
# the later ones as the first round measured it.
proc lift_groups {family insertion goal tolerance cell stage_ps} {
    set before {}
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        set lifted 0
        set gain 0.0
        set counted 0
        set groups [leaf_groups $family $insertion]
        dict for {net figures} $groups {
            lassign $figures clock mean entry
            if {[dict exists $before $entry]} {
                lassign [dict get $before $entry] old stages
                set gain [expr {$gain + $mean - $old}]
                incr counted $stages
            }
        }
        if {$counted} {
            set stage_ps [expr {$gain / $counted}]
        }
        set before {}
        dict for {net figures} $groups {
            lassign $figures clock mean entry equalizer
            set delta [expr {($equalizer ? $::equalizer_goal : $goal) - $mean}]
            set stages [expr {int(round($delta / $stage_ps))}]
            if {$round == 0} {
                set stages [expr {int(floor($delta / $stage_ps))}]
            }
            if {$delta > $tolerance && $stages > 0} {
                delay_pins $entry $stages $cell
                dict set before $entry [list $mean $stages]
                incr added $stages
                incr lifted
            }
        }
        estimate_parasitics -placement
        utl::info FLW 966 [format "Round %d: %d groups lifted by %d stages of %.1f ps toward %.1f ps." \
            $round $lifted $added $stage_ps $goal]
        if {!$lifted} {
            break
        }
    }
}

# Least, mean and greatest of the groups' means, one clock at a time.
proc report_groups {family insertion} {
    set times {}
    set named {}
    dict for {net figures} [leaf_groups $family $insertion] {
        lassign $figures clock mean
        dict lappend times $clock $mean
        dict lappend named $clock [list $mean $net]
    }
    dict for {clock values} $times {
        utl::info FLW 976 [format "%-9s %4d groups  least %6.1f  mean %6.1f  greatest %6.1f ps" $clock \
            [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        set ranked [lsort -real -index 0 [dict get $named $clock]]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            utl::info FLW 979 [format "%-9s %6.1f ps  %s" $clock {*}$entry]
        }
    }
    return $times
}

# PARTITION CLOCK PINS
# Each partition clocks its registers its own insertion delay after its pin,
# the mean of the view's least and greatest clock tree path.
proc partition_insertion {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set values {}
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
    foreach kind {min max} {
        if {![regexp $kind$pattern $text -> value]} {
            utl::error FLW 968 "No ${kind}_clock_tree_path in $lib."
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The same cell in SLVT.
proc swap_to_slvt {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        $inst setDoNotTouch $kept
    }
}

# A clock buffer from input net to output net, placed at x, y um and
# legalized later.
proc place_clock_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}


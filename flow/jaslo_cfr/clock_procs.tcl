# CLOCK TREE SETTINGS
set ::clock_muxes {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell}
set ::forwarding_buffers {u_fec_clk_buffer/u_cell u_mac_clk_buffer/u_cell}
set ::partition_root_buffer BUFx24_ASAP7_75t_L
set ::partition_pin_buffer BUFx12_ASAP7_75t_L
set ::clock_delay_cell BUFx2_ASAP7_75t_L
set ::clock_target 400.0           ;# ps, mean arrival of the clk_core family at SS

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

proc report_clock_arrivals {corner} {
    dict for {clock figures} [clock_register_arrivals $corner] {
        lassign $figures count mean least greatest
        utl::info FLW 964 [format "%-5s %-10s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
            $corner $clock $count $mean $least $greatest]
    }
    foreach inst [insts_of_master $::partition_master] {
        set arrival [pin_arrival [$inst getName]/clk_core clk_core $corner]
        if {$arrival ne ""} {
            utl::info FLW 965 [format "%-5s %-26s %6.1f ps" $corner [$inst getName]/clk_core $arrival]
        }
    }
}

# BRANCHES
# A register's branch is the clock gate that it hangs below, or the root net
# of its clock for ungated registers. Root nets are those of the clock ports
# and of the bypass muxes' outputs.
proc clock_root_nets {} {
    set block [ord::get_db_block]
    set roots {}
    foreach port {clk_core pclk} {
        dict set roots [[[$block findBTerm $port] getNet] getName] 1
    }
    foreach mux $::clock_muxes {
        dict set roots [[[[$block findInst $mux] findITerm Y] getNet] getName] 1
    }
    return $roots
}

# Returns the register's branch, the pin through which the branch is entered
# (the gate's clock pin, or the root net's load for an ungated register) and
# the root net's load that leads to the register.
proc clock_branch {iterm roots} {
    set branch ""
    set entry $iterm
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        if {[dict exists $roots [$net getName]]} {
            if {$branch eq ""} {
                return [list "root [$net getName]" $entry $entry]
            }
            return [list $branch $gate_pin $entry]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set entry [$inst findITerm CLK]
            if {$branch eq ""} {
                set branch "gate [$inst getName]"
                set gate_pin $entry
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set entry [$inst findITerm A]
        } else {
            break
        }
        set net [$entry getNet]
    }
    return [list none $iterm $iterm]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Branch figures at one corner: {branch {clock mean count entry root root_entries}}.
proc clock_branch_means {corner} {
    set block [ord::get_db_block]
    set roots [clock_root_nets]
    set sums {}
    set branch_times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [string match u_clock_gen/* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [clock_branch $iterm $roots] branch entry root_entry
            dict set sums $branch clock $clock
            dict lappend branch_times $branch [expr {[dict get $corners $corner] * 1e12}]
            dict set sums $branch entry [pin_name $entry]
            dict set sums $branch root [[$root_entry getNet] getName]
            dict set sums $branch root_entries [pin_name $root_entry] 1
        }
    }
    set means {}
    dict for {branch data} $sums {
        set times [dict get $branch_times $branch]
        dict set means $branch [list [dict get $data clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [llength $times] [dict get $data entry] [dict get $data root] [dict keys [dict get $data root_entries]]]
    }
    return $means
}

# DELAY STAGES
# Puts stages buffers in a chain ahead of the given pins, which share one net,
# at the first pin's place. Detailed placement legalizes them afterwards.
proc delay_pins {pins stages cell} {
    set block [ord::get_db_block]
    set first [lindex $pins 0]
    lassign [[$block findInst [file dirname $first]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [get_nets -of_objects [get_pins $first]]
        insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay -net_name clock_delay
        incr ::clock_delay_count
    }
}

# BALANCE
# Brings every branch of the clk_core family to one mean arrival at the slow
# corner, and pclk's branches to pclk's latest ungated branch. A clock gate
# whose branch is later than target (or than the latest ungated branch) is
# moved up its tree to an earlier net. The family's goal is then the latest
# branch left, and every earlier branch is lifted to it by a chain of delay
# buffers: at the root net for ungated registers, ahead of the clock pin for a
# gate. Each stage is one buffer of cell, taken as stage_ps at first.
proc branch_goals {means target family {kinds root}} {
    set goals [dict create pclk 0.0]
    dict for {branch figures} $means {
        lassign $figures clock mean
        if {[lindex $branch 0] ni $kinds} {
            continue
        }
        if {$clock in $family} {
            set target [expr {max($target, $mean)}]
        } elseif {[dict exists $goals $clock]} {
            dict set goals $clock [expr {max([dict get $goals $clock], $mean)}]
        }
    }
    foreach clock $family {
        dict set goals $clock $target
    }
    return $goals
}

proc balance_clock_trees {target family tolerance cell stage_ps} {
    set ::clock_delay_count 0
    set moved 0

    # LATE GATES UP THE TREE
    set goals [branch_goals [clock_branch_means slow] $target $family]
    for {set round 0} {$round < 2} {incr round} {
        dict for {branch figures} [clock_branch_means slow] {
            lassign $figures clock mean count entry
            if {[lindex $branch 0] ne "gate" || ![dict exists $goals $clock]} {
                continue
            }
            set late [expr {$mean - [dict get $goals $clock]}]
            if {$late > $tolerance} {
                set net [earlier_net $entry $clock $late]
                set iterm [odb_pin $entry]
                if {$net ne "" && $net ne [$iterm getNet]} {
                    $iterm disconnect
                    $iterm connect $net
                    incr moved
                    utl::info FLW 972 [format "Moved %s up to %s (%.1f ps late)." $entry [$net getName] $late]
                }
            }
        }
        estimate_parasitics -placement
    }

    # EARLY BRANCHES DOWN
    # The goal is set once, from the latest branch left. Two rounds, since a
    # stage's delay depends on where the chain lands.
    set goals [branch_goals [clock_branch_means slow] $target $family {root gate}]
    foreach kind {root gate} {
        for {set round 0} {$round < 2} {incr round} {
            set means [clock_branch_means slow]
            dict for {branch figures} $means {
                lassign $figures clock mean count entry root root_entries
                if {[lindex $branch 0] ne $kind || ![dict exists $goals $clock]} {
                    continue
                }
                set pins [list $entry]
                if {$kind eq "root"} {
                    set pins {}
                    dict for {other other_figures} $means {
                        if {[lindex $other_figures 4] eq $root} {
                            lappend pins {*}[lindex $other_figures 5]
                        }
                    }
                }
                set delta [expr {[dict get $goals $clock] - $mean}]
                set stages [expr {int(round($delta / $stage_ps))}]
                if {$delta > $tolerance && $stages > 0} {
                    delay_pins [lsort -unique $pins] $stages $cell
                    utl::info FLW 966 [format "Lifted %s %s by %d stages (%.1f ps short)." $kind \
                        [lindex $branch 1] $stages $delta]
                }
            }
            estimate_parasitics -placement
        }
    }
    set goal [dict get $goals [lindex $family 0]]
    utl::info FLW 967 [format "Inserted %d clock delay buffers and moved %d clock gates, family goal %.1f ps." \
        $::clock_delay_count $moved $goal]
    return $goal
}

proc odb_pin {name} {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    return [$inst findITerm [file tail $name]]
}

# The deepest net above a clock pin, on the way to its root, whose driver
# switches at least early ps before the pin does. The root net if none does.
proc earlier_net {pin_name clock early} {
    set iterm [odb_pin $pin_name]
    set arrival [pin_arrival $pin_name $clock slow]
    set roots [clock_root_nets]
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64} {incr hop} {
        if {[dict exists $roots [$net getName]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set output [pin_arrival [pin_name $driver] $clock slow]
        if {$output ne "" && $arrival - $output >= $early} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return ""
}

# PARTITION CLOCK PINS
# Each partition clocks its registers its own insertion delay after its pin,
# the mean of the view's least and greatest clock tree path. The pin is
# delayed until it arrives that much ahead of the top's goal.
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

proc balance_partition_pins {target insertion tolerance cell stage_ps} {
    set goal [expr {$target - $insertion}]
    foreach inst [insts_of_master $::partition_master] {
        set pin [$inst getName]/clk_core
        set arrival [pin_arrival $pin clk_core slow]
        set delta [expr {$goal - $arrival}]
        set stages [expr {int(round($delta / $stage_ps))}]
        if {$delta > $tolerance && $stages > 0} {
            delay_pins [list $pin] $stages $cell
        }
        utl::info FLW 969 [format "%s arrives at %.1f ps against %.1f ps, %d stages added." $pin $arrival $goal \
            [expr {max($stages, 0) * ($delta > $tolerance)}]]
    }
    estimate_parasitics -placement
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

# DIVIDER OUTPUTS
# The clock generator's flops clock at the root, ahead of the registers that
# read the phase count by about the tree's depth. Each of their data nets that
# leaves the generator gets a delay chain of about that length ahead of its
# loads, so that hold holds without repair, which stopped on div_phase with
# RSZ-3009 (insert_buffer failed on the driver pin). The nets are kept from
# repair for that reason.
proc delay_generator_outputs {goal cell stage_ps} {
    set block [ord::get_db_block]
    set launch ""
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match u_clock_gen/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set arrival [pin_arrival [$inst getName]/CLK clk_core slow]
        if {$arrival ne "" && ($launch eq "" || $arrival > $launch)} {
            set launch $arrival
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }

    set seen {}
    set outside {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![string match u_clock_gen/* $name]} {
                dict lappend outside [$net getName] [pin_name $iterm]
            } elseif {![[$inst getMaster] isSequential] && ![string match {u_clock_gen/u_div*} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }

    # The chain is sized at SS with 40 ps to spare and the stage taken 30% faster
    # than elsewhere, since at FF it must still cover the tree's depth there.
    set stages [expr {int(ceil(($goal - $launch + 40.0) / (0.7 * $stage_ps)))}]
    dict for {net pins} $outside {
        if {$stages > 0} {
            delay_pins $pins $stages $cell
        }
        set_dont_touch [get_nets $net]
        utl::info FLW 974 [format "Delayed %d loads of %s by %d stages (generator %.1f ps ahead)." \
            [llength $pins] $net $stages [expr {$goal - $launch}]]
    }
    estimate_parasitics -placement
}

# CLOCK TREE SETTINGS
set ::clock_muxes {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell}
set ::forwarding_buffers {u_fec_clk_buffer/u_cell u_mac_clk_buffer/u_cell}
set ::partition_root_buffer BUFx24_ASAP7_75t_L
set ::partition_pin_buffer BUFx12_ASAP7_75t_L
set ::divider_root_buffer BUFx4_ASAP7_75t_SL
set ::divider_buffers {u_clock_gen/u_div2_buffer/u_cell u_clock_gen/u_div4_buffer/u_cell}
set ::clock_delay_cell BUFx4_ASAP7_75t_L
set ::clock_leaf_cell BUFx12_ASAP7_75t_SL
set ::trunk_repeater_cell BUFx12_ASAP7_75t_SL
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
    set site [expr {round($::site_width * $dbu)}]
    set taken {}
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
            # The tree builder drops one of two sinks that stand on the same
            # point and leaves its clock pin open (run 34: two gearbox entry
            # gates' clones at one centroid). Each gate gets a point of its own.
            while {[dict exists $taken "$x $y"]} {
                incr x $site
            }
            dict set taken "$x $y" 1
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
# Registers entered at their own pins first get a tree buffer at their
# centre, and the chain goes ahead of it. A BUFx4 stage that drove a whole
# leaf group itself reached 171 ps of slew at TT on the routes (run 20).
proc delay_pins {pins stages cell} {
    set first [lindex $pins 0]
    lassign [[[sta::sta_to_db_pin $first] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $pins] > 1 && $stages > 0} {
        lassign [pin_centre [lmap pin $pins {sta::sta_to_db_pin $pin}]] x y
        insert_buffer -buffer_cell $::clock_leaf_cell -net [get_nets -of_objects $first] -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_leaf_buffer -net_name clock_leaf_net
        set driver [get_pins -of_objects [get_nets -of_objects $first] -filter "direction==output"]
        set pins [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
        set first [lindex $pins 0]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $first] -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay_buffer -net_name clock_delay_net
        incr ::clock_delay_count
    }
}

# Mean place of some iterms, in database units.
proc pin_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# LEAF GROUPS
# The registers of each clock grouped by the net that clocks them, with
# their mean arrival at the slow corner: {net {clock mean entry equalizer}},
# equalizer set where every register of the group is an equalizer port
# register. A group is
# delayed at its entry: the input of the buffer or gate that drives the net
# where that drives registers alone, else the registers' own pins. Each
# partition's clock pin is a group of its own, entered at its pin buffer,
# whose arrival counts the partition's insertion delay. So is each SRAM
# clock pin, entered at the pin itself. Left on its leaf net, an SRAM
# stayed where the tree builder left that net while the balance lifted the
# registers beside it (bank 1 at 455.8 ps against 543 ps for clk_div4's
# registers at SS in run 20), which cost the write lanes that much setup.
# The divider flops stand at the root and are left out.
proc leaf_groups {family insertion} {
    set clocks {}
    set times {}
    set members {}
    set srams [list $::context_master $::schedule_master]
    set skip [lsearch -all -inline -not -exact [::clock_arrival::macros] $::context_master]
    set skip [lsearch -all -inline -not -exact $skip $::schedule_master]
    set ::sram_clock_iterms {}
    dict for {clock pins} [::clock_arrival::latencies $skip] {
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
            if {[[[$iterm getInst] getMaster] getName] in $srams} {
                set net sram:[pin_name $iterm]
                dict set ::sram_clock_iterms $net $iterm
            } elseif {[string match $::equalizer_registers [get_full_name $pin]]} {
                set net equalizer:$net
            }
            dict set clocks $net $clock
            dict lappend times $net [expr {[dict get $corners slow] * 1e12}]
            dict lappend members $net $pin
        }
    }

    # An equalizer port register shares a leaf net with other registers now
    # and then (5 nets of run 20, 110 port registers lifted to the family's
    # goal). Both groups of such a net are entered at their own pins.
    set shared {}
    foreach name [dict keys $clocks] {
        if {[regsub {^equalizer:} $name {} net] && [dict exists $clocks $net]} {
            lappend shared $name $net
        }
    }
    set groups {}
    dict for {name clock} $clocks {
        set values [dict get $times $name]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set equalizer [string match equalizer:* $name]
        set entry [dict get $members $name]
        if {![string match sram:* $name] && $name ni $shared} {
            set entry [group_entry $entry]
        }
        dict set groups $name [list $clock $mean $entry $equalizer]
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
    # An SRAM on the net is a group of its own, and would be lifted twice.
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_cell [get_cells -of_objects $load]
        set load_master [get_property $load_cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $load_master] && ![string match clkload* [get_name $load_cell]]} {
            return $pins
        }
        if {$load_master in [list $::context_master $::schedule_master]} {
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

# DELAY CHAINS
# The delay stages that lift_groups put ahead of a group, nearest the
# registers first. The walk starts at the group's net and steps once over
# the group's own buffer or gate, and a stage is counted only while its
# output net clocks nothing else.
proc delay_chain {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set chain {}
    set stepped 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        if {[string match clock_delay_buffer* [$inst getName]]} {
            if {[$net getName] ne $net_name && [llength [$net getITerms]] != 2} {
                break
            }
            lappend chain $inst
        } elseif {$stepped || [llength $chain]} {
            break
        }
        set stepped 1
        set net [$input getNet]
    }
    return $chain
}

# The net that a group's key names, for a partition the one from its pin
# buffer and for an SRAM the one on its clock pin.
proc group_net {key} {
    if {[regsub {^partition:} $key {} name]} {
        return ${name}_clock
    }
    if {[string match sram:* $key]} {
        return [[[dict get $::sram_clock_iterms $key] getNet] getName]
    }
    regsub {^equalizer:} $key {} key
    return $key
}

# Delay of a chain from the input of its first stage to the output of its
# last, in ps at the slow corner.
proc chain_delay {chain} {
    if {![llength $chain]} {
        return 0.0
    }
    set first [get_pins [[lindex $chain end] getName]/A]
    set last [get_pins [[lindex $chain 0] getName]/Y]
    set times {}
    foreach pin [list $first $last] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            utl::error FLW 984 "No clock arrival at [get_full_name $pin]."
        }
        lappend times [expr {[$path arrival] * 1e12}]
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# Takes a stage out of its chain: its loads move to its input net, and the
# stage and its output net are deleted.
proc remove_delay_stage {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr ::clock_delay_removed
}

# Goal and stage delay for balance_groups. Each group's floor is its mean
# less its whole delay chain, and the goal is the floor that nine groups in
# ten reach, or the cap where that is later. The stage delay is the mean of
# the chains' own.
proc balance_goal {family insertion} {
    set floors {}
    set delay 0.0
    set stages 0
    dict for {net figures} [leaf_groups $family $insertion] {
        lassign $figures clock mean entry equalizer
        set chain [delay_chain [group_net $net]]
        set chain_ps [chain_delay $chain]
        set delay [expr {$delay + $chain_ps}]
        incr stages [llength $chain]
        if {!$equalizer} {
            lappend floors [expr {$mean - $chain_ps}]
        }
    }
    set floors [lsort -real $floors]
    set goal [expr {min([lindex $floors [expr {int(0.9 * [llength $floors])}]], $::clock_goal_cap)}]
    return [list $goal [expr {$stages ? $delay / $stages : 25.0}]]
}

# The same chain as delay_pins, built directly in the database. The
# resizer's insert_buffer stops with EST-0104 while the global router is in
# incremental mode.
proc delay_pins_routed {pins stages cell} {
    set block [ord::get_db_block]
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    if {[llength $iterms] > 1 && $stages > 0} {
        lassign [pin_centre $iterms] x y
        set name clock_leaf_buffer_routed_$::clock_delay_count
        set source [[lindex $iterms 0] getNet]
        set net [odb::dbNet_create $block clock_leaf_net_routed_$::clock_delay_count]
        $net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        set leaf [place_clock_buffer $name $::clock_leaf_cell $source $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set iterms [list [$leaf findITerm A]]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clock_delay_buffer_routed_$::clock_delay_count
        set source [[lindex $iterms 0] getNet]
        set net [odb::dbNet_create $block clock_delay_net_routed_$::clock_delay_count]
        $net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        place_clock_buffer $name $cell $source $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        incr ::clock_delay_count
    }
}

# BALANCE TO GOAL
# One round toward goal, the equalizer port registers toward their own
# 400 ps. A group later than its goal by more than tolerance loses stages
# of its delay chain, at the chain's own measured delay a stage, and an
# earlier one gets stages of stage_ps at its entry. Every change is chosen
# before any is made, while each measurement still sees routed nets.
proc balance_groups {family insertion goal tolerance cell stage_ps} {
    set removals {}
    set lifts {}
    dict for {net figures} [leaf_groups $family $insertion] {
        lassign $figures clock mean entry equalizer
        set delta [expr {($equalizer ? $::equalizer_goal : $goal) - $mean}]
        if {abs($delta) <= $tolerance} {
            continue
        }
        if {$delta < 0} {
            set chain [delay_chain [group_net $net]]
            if {[llength $chain]} {
                set per_stage [expr {[chain_delay $chain] / [llength $chain]}]
                set stages [expr {min([llength $chain], int(round(-$delta / $per_stage)))}]
                if {$stages} {
                    lappend removals [lrange $chain 0 [expr {$stages - 1}]]
                }
            }
        } else {
            set stages [expr {int(round($delta / $stage_ps))}]
            if {$stages > 0} {
                lappend lifts [list $entry $stages]
            }
        }
    }

    set removed 0
    foreach chain $removals {
        foreach inst $chain {
            remove_delay_stage $inst
            incr removed
        }
    }
    set added 0
    foreach lift $lifts {
        lassign $lift entry stages
        delay_pins_routed $entry $stages $cell
        incr added $stages
    }
    utl::info FLW 985 [format "%d groups lowered by %d stages, %d lifted by %d stages of %.1f ps toward %.1f ps." \
        [llength $removals] $removed [llength $lifts] $added $stage_ps $goal]
    return [expr {$removed + $added}]
}

# DETOURED TRUNKS
# Clock nets that feed only buffers and gates, span more than span um and
# whose latest sink arrives more than limit ps after the driver's output,
# as {net wire} pairs, at the slow corner.
proc detoured_trunks {limit span} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        if {[half_perimeter $net] < $span} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {![llength $sinks]} {
            continue
        }
        set start [late_arrival [$net getFirstOutput]]
        set wire 0.0
        foreach iterm $sinks {
            set wire [expr {max($wire, [late_arrival $iterm] - $start)}]
        }
        if {$wire > $limit} {
            lappend found [list $net $wire]
        }
    }
    return $found
}

# Long sides of a net's guide boxes, in um. A via stack counts a gcell.
proc guide_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set total [expr {$total + max([$box dx], [$box dy]) / double($dbu)}]
    }
    return $total
}

proc half_perimeter {net} {
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc late_arrival {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} [pin_name $iterm]]]
    }
    if {$pin eq ""} {
        utl::error FLW 990 "No timer pin for [pin_name $iterm]."
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        utl::error FLW 989 "No clock arrival at [pin_name $iterm]."
    }
    return [expr {[$path arrival] * 1e12}]
}

# Moves the far sinks of a trunk, those beyond half its longest reach, to
# a repeater for each side of the driver that they lie on. Each repeater is
# placed halfway along the straight line to its sinks' centre.
proc split_trunk {net cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set reach 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set reach [expr {max($reach, $distance)}]
            lappend sinks [list $iterm $x $y $distance]
        }
    }
    set sides {}
    foreach sink $sinks {
        lassign $sink iterm x y distance
        if {$distance > $reach / 2.0} {
            set dx [expr {$x - $driver_x}]
            set dy [expr {$y - $driver_y}]
            set side [expr {abs($dy) >= abs($dx) ? ($dy > 0 ? "north" : "south") : ($dx > 0 ? "east" : "west")}]
            dict lappend sides $side $sink
        }
    }
    set repeaters 0
    dict for {side members} $sides {
        set x [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] + $driver_x) / 2.0}]
        set y [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] + $driver_y) / 2.0}]
        if {abs($x - $driver_x) + abs($y - $driver_y) < 20.0 * $dbu} {
            continue
        }
        set name clkbuf_repeater_$::trunk_repeater_count
        set output [odb::dbNet_create $block clknet_repeater_$::trunk_repeater_count]
        $output setSigType CLOCK
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        place_clock_buffer $name $cell $net $output [expr {$x / $dbu}] [expr {$y / $dbu}]
        incr ::trunk_repeater_count
        incr repeaters
    }
    return $repeaters
}

# Legalizes the cells of an incremental change and routes it. Overflow
# that it adds is reported here, and the stage's last overflow figure is
# judged before detailed routing (route_ready.sh).
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

proc route_changes {report} {
    detailed_placement -max_displacement {130 130}
    file delete $report
    global_route -end_incremental -congestion_report_file $report -allow_congestion -verbose
    set first [overflow_count $::env(REPORTS_DIR)/congestion.rpt]
    set now [overflow_count $report]
    if {$now > $first} {
        utl::warn FLW 987 "The incremental route left $now overflowing gcells against $first before ($report)."
    }
    estimate_parasitics -global_routing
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


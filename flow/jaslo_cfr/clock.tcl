source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

set block [ord::get_db_block]

# LATE CLOCK PINS
# Each joins the leaf net of its own domain's tree whose driver stands
# nearest to it.
foreach entry $::late_clock_pins {
    lassign $entry inst_name pin_name net_name kept
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set leaf [nearest_leaf_net [$block findNet $net_name] $iterm]
    $iterm connect $leaf
    $inst setDoNotTouch $kept
    utl::info FLW 961 "Hung $inst_name/$pin_name on [$leaf getName]."
}

# ROOT DRIVE
# One buffer at the spine's centre, fed from the port's net, drives a buffer
# in the spine at the middle of each half's four partition clock pins, and
# each of those a buffer beside each of its pins. With one root net to all
# eight pin buffers, 290 um long, the pins were reached at 350 ps on the
# placement estimate and 449 ps on the global routes (run 11), where the
# partitions' registers must clock near 400 ps, 145 ps after their pins.
set root [[$block findBTerm clk_core] getNet]
lassign [partition_grid] west_x east_x rows width height
set spine_x [expr {($west_x + $width + $east_x) / 2.0}]
set middle [expr {[[$block getDieArea] dy] / 2.0 / [$block getDbUnitsPerMicron]}]
set shared [odb::dbNet_create $block partition_clock]
place_clock_buffer partition_clock_root $::partition_root_buffer $root $shared $spine_x $middle
set dbu [$block getDbUnitsPerMicron]
set halves {}
foreach name $::partition_clock_pins {
    lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
    dict lappend halves [expr {$y / double($dbu) > $middle ? "north" : "south"}] [list $name [expr {$y / double($dbu)}]]
}
set branch_nets {}
dict for {half members} $halves {
    set branch_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    # The buffer and its net need names of their own: Verilog keeps instances
    # and nets in one name space, and the final netlist of run 20 did not read.
    set net [odb::dbNet_create $block partition_clock_$half]
    place_clock_buffer partition_clock_${half}_buffer $::partition_root_buffer $shared $net $spine_x $branch_y
    foreach member $members {
        dict set branch_nets [lindex $member 0] $net
    }
}
# DIVIDER DRIVE
# A buffer of their own beside the two divider flops, fed from the port's
# net, and the divider path in SLVT, so that the divided trees start as
# early as they can.
set divider_net [odb::dbNet_create $block divider_clock]
lassign [[$block findInst [lindex $::divider_clock_pins 0]] getLocation] divider_x divider_y
set dbu [$block getDbUnitsPerMicron]
place_clock_buffer divider_clock_root $::divider_root_buffer $root $divider_net \
    [expr {$divider_x / double($dbu)}] [expr {$divider_y / double($dbu)}]
foreach name $::divider_clock_pins {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $divider_net
    swap_to_slvt $inst
}
foreach name $::divider_buffers {
    swap_to_slvt [$block findInst $name]
}
utl::info FLW 962 "Clocked [llength $::divider_clock_pins] divider flops from [$divider_net getName]."
foreach name $::partition_clock_pins {
    set iterm [[$block findInst $name] findITerm clk_core]
    set net [odb::dbNet_create $block ${name}_clock]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    place_clock_buffer ${name}_clock_buffer $::partition_pin_buffer [dict get $branch_nets $name] $net \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    $iterm connect $net
}

# BALANCE
# The tree step runs with the slow corner alone, because with both corners
# loaded the divided clocks' latency through their dividers read 55 ps low
# at SS. Arrivals are measured as sign-off measures them (the SDC's helper), with
# propagated clocks at the slow corner. The registers on each leaf net form a
# group, and each partition's pin another, counted with the partition's own
# insertion delay. The goal is the group that nine groups in ten reach, or
# the cap where that is later, and every earlier group is delayed to it. The
# equalizer port registers' groups are left out of that count and delayed to
# 400 ps, where the equalizer's own flops clock, so that the interface's
# budgets hold against the equalizer's clock rather than the block's mean.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_delay_count 0
set ::divider_names [lmap inst [divider_flops] {$inst getName}]
set insertion [partition_insertion $::env(PARTITION_SLOW_LIB)]
utl::info FLW 971 [format "Partition insertion delay at SS %.1f ps from %s." $insertion $::env(PARTITION_SLOW_LIB)]
set family {clk_core clk_div2 clk_div4}
proc group_goal {family insertion} {
    report_groups $family $insertion
    set means {}
    dict for {net figures} [leaf_groups $family $insertion] {
        lassign $figures clock mean entry equalizer
        if {!$equalizer} {
            lappend means $mean
        }
    }
    set means [lsort -real $means]
    return [expr {min([lindex $means [expr {int(0.9 * [llength $means])}]], $::clock_goal_cap)}]
}
set goal [group_goal $family $insertion]
lift_groups $family $insertion $goal 12.0 $::clock_delay_cell 25.0
lift_groups pclk 0.0 [group_goal pclk 0.0] 12.0 $::clock_delay_cell 25.0
report_groups [concat $family pclk] $insertion
utl::info FLW 967 [format "Inserted %d clock delay buffers, goal %.1f ps." $::clock_delay_count $goal]
detailed_placement -max_displacement {130 130}
global_connect

# OPEN CLOCK PINS
# Run 24's tree left the CLK pin of one clone of a gearbox entry's clock gate
# unconnected (clock_gate_clone_544), so three registers had no clock until
# sign-off found them on run 28. The tree builder drops one of two sinks that
# stand on one point, and two clones had been placed on the same centroid,
# which clone_clock_gates now avoids. The stage still stops on any clock gate
# or register whose clock pin has no net.
set open_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
    }
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend open_clock_pins [$inst getName]/$pin
        }
    }
}
if {[llength $open_clock_pins]} {
    utl::error FLW 906 "Clock pins without a net: [join $open_clock_pins {, }]."
}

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

# DIVIDERS AT THE ROOT
# The divider and its run synchronizer are clocked from the clk_core port's
# own net, ahead of the tree, so that the divided trees start early enough to
# end level with the clk_core registers.
set root [[$block findBTerm clk_core] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {[string match u_clock_gen/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $root
        incr moved
    }
}
utl::info FLW 962 "Clocked $moved clock generator flops from [$root getName]."

# PARTITION CLOCK DRIVE
# One buffer at the spine's centre next to the tree's root, fed from the
# port's net, drives a buffer beside each partition's clock pin. The pins are
# then delayed one by one in the balancing below.
lassign [partition_grid] west_x east_x rows width height
set spine_x [expr {($west_x + $width + $east_x) / 2.0}]
set middle [expr {[[$block getDieArea] dy] / 2.0 / [$block getDbUnitsPerMicron]}]
set shared [odb::dbNet_create $block partition_clock]
place_clock_buffer partition_clock_root $::partition_root_buffer $root $shared $spine_x $middle
foreach name $::partition_clock_pins {
    set iterm [[$block findInst $name] findITerm clk_core]
    set net [odb::dbNet_create $block ${name}_clock]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    place_clock_buffer ${name}_clock_buffer $::partition_pin_buffer $shared $net \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    $iterm connect $net
}

# BALANCE
# Arrivals are measured as sign-off measures them (the SDC's helper), with
# propagated clocks at the slow corner. Every branch of the clk_core family is
# lifted to one mean arrival, pclk's branches to their latest one, and each
# partition's pin to that mean less the partition's own insertion delay.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals slow
set target [balance_clock_trees $::clock_target {clk_core clk_div2 clk_div4} 8.0 $::clock_delay_cell 25.0]
delay_generator_outputs $target $::clock_delay_cell 25.0
set insertion [partition_insertion $::env(PARTITION_SLOW_LIB)]
utl::info FLW 971 [format "Partition insertion delay at SS %.1f ps from %s." $insertion $::env(PARTITION_SLOW_LIB)]
balance_partition_pins $target $insertion 8.0 $::clock_delay_cell 25.0
detailed_placement -max_displacement {130 130}
global_connect

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again here. The stock repair
# inside the tree step is skipped, because it would run on the budgets of the
# ideal clock.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
estimate_parasitics -placement
report_clock_arrivals slow
report_clock_arrivals fast

# REPAIR
repair_timing_helper
detailed_placement -max_displacement {130 130}
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

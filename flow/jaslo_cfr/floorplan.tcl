source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

lassign [partition_grid] west_x east_x rows width height
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set stack_margin [lindex $rows end]

# WEST EDGE
# Each partition's sample word and error, partition by partition from the
# north, over the height of the partition stack. clk_core and eq_slot_start
# enter at mid-height, level with the clock root.
set west {}
for {set index 0} {$index < $::partition_count} {incr index} {
    set sample [lrange [port_bits eq_sample*] [expr {64 * $index}] [expr {64 * $index + 63}]]
    set error [lrange [port_bits eq_error*] [expr {40 * $index}] [expr {40 * $index + 39}]]
    lappend west {*}$sample {*}$error
}
set west [linsert $west [expr {[llength $west] / 2}] clk_core eq_slot_start]
place_edge_pins west M6 $west $stack_margin

# EAST EDGE
# The FEC word leaves the gearbox at mid-height, so its pins take the middle
# half of the edge, with fec_clk in their centre.
set east [concat [port_bits fec_data*] [port_bits fec_symbol_valid*] \
    [port_bits fec_burst_start*] fec_valid fec_ready]
set east [linsert $east [expr {[llength $east] / 2}] fec_clk]
place_edge_pins east M6 $east [expr {$die_height / 4}]

# NORTH EDGE
# Above the MAC report logic at the north end of the spine.
set spine_width [expr {$east_x - $west_x - $width}]
set north [concat [port_bits mac_report*] mac_valid mac_ready]
set north [linsert $north [expr {[llength $north] / 2}] mac_clk]
place_edge_pins north M7 $north [expr {($die_width - $spine_width) / 2}]

# SOUTH EDGE
# West-column chains, then APB, clocks, resets and test controls below the
# spine, then east-column chains. Chains 4p to 4p+3 belong to partition p.
set west_chains {}
set east_chains {}
for {set index 0} {$index < $::partition_count} {incr index} {
    lassign [partition_slot $index] row column
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend ${column}_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set top_chains {}
foreach chain $::scan_top_chains {
    lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south [concat $west_chains rst_core_n presetn pclk \
    [port_bits apb_paddr*] apb_psel apb_penable apb_pwrite \
    [port_bits apb_pwdata*] [port_bits apb_prdata*] apb_pready apb_pslverr \
    scan_mode scan_enable $top_chains $east_chains]
place_edge_pins south M7 $south [expr {($die_width - 2.5 * $spine_width) / 2}]

check_pins_placed

# SCAN FLOPS
scan_swap_flops $::scan_enable_port $::scan_keep

# SCAN ENABLE
# The flow leaves scan_enable free so that shift paths get hold repair, and
# sign-off holds it low in func. Timed on clk_core, its 6,600-pin net read
# -13 ns before buffering and set the timing-driven placer's worst slack, which
# left the functional paths without weight. Its setup is bounded here, in the
# flow only, by the shift mode's budget: 10 ns less the 5 ns port delay and
# 300 ps of uncertainty.
set_max_delay 4700 -from [get_ports $::scan_enable_port]

# CLOCK CELLS
# The buffers and muxes of the clock generator and the forwarding buffers
# stay as the RTL built them, because the SDC defines the divided clocks on
# their pins and the flow's buffer removal would otherwise take them out.
# The divider flops stay free, so that scan_enable can still be buffered.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match u_clock_gen* $name] || [string match u_*_clk_buffer* $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 932 "Kept $kept clock cells as built."

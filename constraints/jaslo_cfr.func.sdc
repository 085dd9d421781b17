# CLK_CORE FAMILY
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# Each divided clock is defined on the buffer after its divider register. A
# generated clock on the register's own output stops the tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_gen/u_div2_buffer/u_cell/Y]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clock_gen/u_div4_buffer/u_cell/Y]

# scan_mode is low in functional mode, so the bypass muxes pass the divided clocks.
set_case_analysis 0 [get_ports scan_mode]

# The timer does not cut a mux's unselected input, so clk_core would reach every
# divided-domain register beside its own clock. The test input is cut here.
set_disable_timing -from B1 -to Y [get_cells {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell}]

set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 56.5 [get_clocks clk_div2]
set_clock_uncertainty -setup 113 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_div2 clk_div4}]

# FORWARDED CLOCKS
create_generated_clock -name fec_clk -source [get_pins u_clock_gen/u_div2_buffer/u_cell/Y] \
    -master_clock clk_div2 -divide_by 1 [get_ports fec_clk]
create_generated_clock -name mac_clk -source [get_pins u_clock_gen/u_div4_buffer/u_cell/Y] \
    -master_clock clk_div4 -divide_by 1 [get_ports mac_clk]
set_clock_uncertainty -setup 56.5 [get_clocks fec_clk]
set_clock_uncertainty -setup 113 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks {fec_clk mac_clk}]

# PCLK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so they are derated 10% each way.
set srams [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST CONTROL
# scan_enable is low in functional mode. The flow sets FLOW_SCAN_FREE to leave it
# free, so that the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# EQUALIZER, WEST EDGE
set_input_delay {*}$core_edge -max 612 [get_ports {eq_sample* eq_slot_start}]
set_input_delay {*}$core_edge -min 0 [get_ports {eq_sample* eq_slot_start}]
set_output_delay {*}$core_edge -max 612 [get_ports eq_error*]
set_output_delay {*}$core_edge -min 0 [get_ports eq_error*]

# FEC EGRESS, EAST EDGE
set_input_delay -clock fec_clk -max 847 [get_ports fec_ready]
set_input_delay -clock fec_clk -min 0 [get_ports fec_ready]
set_output_delay -clock fec_clk -max 847 [get_ports {fec_data* fec_symbol_valid* fec_burst_start* fec_valid}]
set_output_delay -clock fec_clk -min 0 [get_ports {fec_data* fec_symbol_valid* fec_burst_start* fec_valid}]

# MAC REPORT, NORTH EDGE
set_input_delay -clock mac_clk -max 1500 [get_ports mac_ready]
set_input_delay -clock mac_clk -min 0 [get_ports mac_ready]
set_output_delay -clock mac_clk -max 1500 [get_ports {mac_report* mac_valid}]
set_output_delay -clock mac_clk -min 0 [get_ports {mac_report* mac_valid}]

# APB, SOUTH EDGE
set_input_delay {*}$apb_edge -max 5000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
# The chains carry nothing in functional mode. They are timed with a small
# outside budget, so that they stay constrained without an exception: chain 35
# on pclk, whose flops it runs through, and the others on clk_core.
set core_scan_in [get_ports scan_enable]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in [get_ports {scan_in[35]}]
set pclk_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core_edge -max 100 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 100 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 100 $pclk_scan_in
set_input_delay {*}$apb_edge -min 0 $pclk_scan_in
set_output_delay {*}$apb_edge -max 100 $pclk_scan_out
set_output_delay {*}$apb_edge -min 0 $pclk_scan_out

# RESETS
# Both resets are asserted asynchronously, and their paths to the reset and
# divider synchronizers are bounded to one period of the clock behind them. Hold
# has no meaning on them. fec_valid and mac_valid are gated low through the
# synchronizers' asynchronous clear, which the timer does not trace. Their
# release from the synchronizers is timed as an ordinary path to the port.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CONTEXT LOADS
# A partition takes ctx_load_data only at the clk_core edge that ends its
# ctx_load strobe. The strobe is high only while div_phase is 1, so that edge
# comes two clk_core cycles after the clk_div4 edge that launched the word, and
# the word is not launched again until the next clk_div4 edge.
# Every path into ctx_load_data starts at the arbiter's bank_load or
# load_select registers, on clk_div4. The flow rebuilds those flops as scan
# flops after the constraints are read, and a list of their pins would then
# match nothing.
# The pins are a -through, since they are endpoints only where a partition is a
# macro. A -from clk_div4 would leave sign-off's audit finding no path, because
# OpenSTA lists none for a -from clock with a -through once the design is timed.
set load_capture [get_pins {u_subcarrier_*/ctx_load_data*}]
set_multicycle_path 2 -setup -end -through $load_capture -to [get_clocks clk_core]
# Hold is checked against the clk_core edge that coincides with the launch.
set_multicycle_path 1 -hold -end -through $load_capture -to [get_clocks clk_core]

# PCLK CROSSINGS
# pclk is asynchronous to the clk_core family. Its crossings are two-flop
# synchronizers with held data, Gray-coded counts and the two-clock schedule
# macros. Each is bounded to the faster clock's period, so that held data
# settles and a count moves one bit at a time as seen by the far side. Hold has
# no meaning across them. The core reaches pclk directly only with its reset
# state, and pclk reaches nothing on clk_core or clk_div2.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 3764.706 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div4]
set_max_delay 3764.706 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks pclk]

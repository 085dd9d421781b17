# CLOCKS
# The dividers are bypassed, so every core-family register shifts on clk_core.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode selects clk_core at both bypass muxes.
set_case_analysis 1 [get_ports scan_mode]

# The timer does not cut a mux's unselected input. The divider outputs, which
# carry no clock here, are cut from the bypass muxes.
set_disable_timing -from A1 -to Y [get_cells {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell}]

# The forwarded clock ports carry clk_core through the bypass muxes.
create_generated_clock -name fec_clk -source [get_ports clk_core] -divide_by 1 [get_ports fec_clk]
create_generated_clock -name mac_clk -source [get_ports clk_core] -divide_by 1 [get_ports mac_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk_core pclk fec_clk mac_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core pclk fec_clk mac_clk}]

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
# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# PORTS
# Chains 0 to 34 shift on clk_core and chain 35 on pclk.
set core_inputs [get_ports {eq_sample* eq_slot_start scan_enable}]
set core_outputs [get_ports eq_error*]
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set_input_delay -clock fec_clk -max 5000 [get_ports fec_ready]
set_input_delay -clock fec_clk -min 0 [get_ports fec_ready]
set_output_delay -clock fec_clk -max 5000 [get_ports {fec_data* fec_symbol_valid* fec_burst_start* fec_valid}]
set_output_delay -clock fec_clk -min 0 [get_ports {fec_data* fec_symbol_valid* fec_burst_start* fec_valid}]

set_input_delay -clock mac_clk -max 5000 [get_ports mac_ready]
set_input_delay -clock mac_clk -min 0 [get_ports mac_ready]
set_output_delay -clock mac_clk -max 5000 [get_ports {mac_report* mac_valid}]
set_output_delay -clock mac_clk -min 0 [get_ports {mac_report* mac_valid}]

set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[35]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# RESETS
# Both resets are asserted asynchronously and are bounded to one shift period.
# The synchronizers hold their outputs inactive in scan mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# PCLK CROSSINGS
# pclk stays asynchronous to clk_core while shifting. Its functional crossings
# are bounded to one shift period, and hold has no meaning across them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

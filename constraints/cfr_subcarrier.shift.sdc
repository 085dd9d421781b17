# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST CONTROL
# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# PORTS
# The top's shift budget of 5 ns at its own ports, plus 1 ns for its wiring to
# the partition's pins.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set_input_delay {*}$core_edge -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max 6000 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# CLOCK
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST CONTROL
# scan_enable is low in functional mode. The flow sets FLOW_SCAN_FREE to leave it
# free, so that the shift paths, which run on clk_core too, get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

# PORTS
# Every port faces a top-level clk_core register, and the top delivers clk_core
# early by the partition's own insertion, so both ends clock together. The top
# takes 500 ps of each cycle and the partition the rest (see the constraints note).
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set_input_delay {*}$core_edge -max 500 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max 500 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

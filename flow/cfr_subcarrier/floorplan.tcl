source $::env(PROJECT_ROOT)/flow/cfr_subcarrier/setup.tcl

# PINS
# Every signal pin is on the east edge, which faces the spine (the east column
# is mirrored). From north to south: the equalizer word and its error, the
# slot flags, the context buses bit by bit with load and save side by side, the
# symbol and status to the spine's gearbox and report, configuration, reset and
# test. The clock pin sits at the middle of the edge, where its tree starts.
set order [concat \
    [port_bits eq_sample*] \
    [port_bits eq_error*] \
    slot_guard slot_active slot_keep ctx_load \
    [interleave [port_bits ctx_load_data*] [port_bits ctx_save_data*]] \
    sym_valid sym_burst_start [port_bits sym_data*] \
    [port_bits rpt_status*] \
    [port_bits cfg_timing_kp*] [port_bits cfg_timing_ki*] \
    [port_bits cfg_carrier_kp*] [port_bits cfg_carrier_ki*] \
    [port_bits cfg_pilot_threshold*] \
    rst_core_n scan_enable \
    [interleave [port_bits scan_in*] [port_bits scan_out*]]]
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk_core]

place_edge_pins east M4 $order
check_pins_placed

# SCAN FLOPS
scan_swap_flops $::scan_enable_port

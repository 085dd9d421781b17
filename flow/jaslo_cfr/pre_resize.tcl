source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

signal_wire_rc


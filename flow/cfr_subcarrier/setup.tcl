source $::env(PROJECT_ROOT)/flow/lib/pins.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# SCAN
set ::scan_enable_port scan_enable
set ::scan_chain_count 4

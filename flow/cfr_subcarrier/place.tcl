source $::env(PROJECT_ROOT)/flow/cfr_subcarrier/setup.tcl

# SCAN CHAINS
set ports {}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set chains [scan_chains_by_location $::scan_chain_count]
foreach pair $ports chain $chains {
    scan_stitch_chain {*}$pair $chain
}
scan_write_report $::env(REPORTS_DIR)/scan_chains.txt $ports $chains

# SUPPLIES
# Port buffers from placement have no supply connection yet.
global_connect

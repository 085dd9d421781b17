source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps at the partition's pitch in the top's own
# rows, and an M8/M9 mesh over the whole die, whose M9 straps are the block's
# supply pins. M6 and M7 carry no power, because the top's buses cross the
# partitions there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their M5 straps are their supply pins, joined from the M8 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::partition_master
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMS
# M5 straps across each SRAM's M4 rails, joined to the M8 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells [list $::context_master $::schedule_master] -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}

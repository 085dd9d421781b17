# The partitions stay black boxes, and their Liberty view has no parameters,
# so the netlist must carry none on their instances.
setparam -unset TAPS t:cfr_subcarrier

# FLATTENED BLOCKS
# Flops map to QN-only cells, so each drives its readers through an inverter,
# and ABC folds that inverter into the reading logic only within one module.
# The APB registers, with their core side and synchronizers, and the gearbox,
# whose drop counter the core side reads, are flattened into the top before
# synthesis. Every other module is kept, because the flow, the constraints
# and the floorplan check find the clock cells, the equalizer registers and
# the crossbar, MAC report and mailbox slices by their module paths.
select -set flattened {cfr_apb_regs$*} {cfr_core_regs$*} {cfr_sync$jaslo_cfr.u_apb_regs.*} {cfr_gearbox$*}
setattr -mod -set keep_hierarchy 1 A:blackbox %n
setattr -mod -set keep_hierarchy 0 @flattened

# Flattened, a register would be named after the parent's net that it drives.
# Its own wire is marked so that it keeps its hierarchical name, which the
# crossing list and the scan keep list match. Registers that drive a port of
# the top still take the port's name (apb_prdata, fec_data).
opt_clean -purge @flattened
setattr -set register_name 1 {t:$*dff*} @flattened %i {%co:+[Q]} w:* %i
flatten

# The partitions stay black boxes, and their Liberty view has no parameters,
# so the netlist must carry none on their instances.
setparam -unset TAPS t:cfr_subcarrier

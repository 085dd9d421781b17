include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Settings of the stages from the clock tree to GDS. The stages up to placement
# read config.mk alone, so that a change here never restarts synthesis.

# CLOCK TREE
# SLVT buffers on wires estimated as M5, where the tree is routed. On the placed
# database of run 04 the mean arrival at SS was 234 ps with LVT buffers and 203
# ps with SLVT ones, port driver included, for under 300 SLVT cells. The hook
# also buffers the scan outputs, which the chains reach after port buffering.
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# REPAIR
# Setup is repaired to 20 ps at the tree and at global route. With no margin,
# run 05 met setup at SS after extraction by 0.04 ps, and with 5 ps run 07
# missed it by 4.4 ps on the reset paths from rst_core_n after detailed routing.
export SETUP_SLACK_MARGIN = 20

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Settings of the stages from the clock tree to GDS. The stages up to placement
# read config.mk alone, so that a change here never restarts synthesis.

# CLOCK TREE
# The builder does not read the partitions' insertion delay from their views.
# With it, the builder delayed the registers' trees to match the placed view's
# 434 ps and chained 442 delay buffers into the gearbox rows, which then
# failed to legalize (DPL-0036). The partitions' pins are set in the POST_CTS
# hook instead.
# SLVT BUFx12 everywhere in the tree: with the stock list of LVT BUFx24 a
# gated branch stood six levels deep and reached 870 ps at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_size 24 -sink_clustering_max_diameter 50
export PRE_CTS_TCL = $(TOP_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export PARTITION_SLOW_LIB

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_prepare.tcl

# FINAL REPORT
# M8 and M9 carry the grid, and the platform gives them no resistance, so the
# final report's drop analysis stops (PSM-0021) until they get one.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# GDS
# The partitions' layout is merged from their own routed GDS. The SRAMs'
# kit layouts are empty.
PARTITION_GDS ?= $(PARTITION_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

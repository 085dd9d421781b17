include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Settings of the stages from the clock tree to GDS. The stages up to placement
# read config.mk alone, so that a change here never restarts synthesis.

# CLOCK TREE
# The partitions' clock pins are off the net while the tree is built, so the
# builder balances only the top's own registers and clock gates. The pins
# are driven and set in the POST_CTS hook.
# SLVT BUFx12 everywhere in the tree: with the stock list of LVT BUFx24 a
# gated branch stood six levels deep and reached 870 ps at SS.
# Trees are built on the clocks' root nets alone. Each clock gate drives its
# few registers itself, and the POST_CTS hook balances the groups. The
# builder's own latency balancing is off: it put 16 delay buffers (400 ps at
# SS) ahead of every clk_core gate to match its register tree.
# Leaf clusters of 16 within 30 um: the nets that clock registers are routed
# on M2 to M4, and leaves of 24 within 50 um reached 95 um (run 20).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
    -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -clk_nets "clk_core clk_div2 clk_div4 pclk"
export PRE_CTS_TCL = $(TOP_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export PARTITION_SLOW_LIB

# GLOBAL ROUTE
# The spine does not route clean yet. The first pass keeps the guides with the
# overflow left after five extra iterations (global_route.tcl, in place of the
# stock stage), so that detailed routing, GDS and sign-off show every class of
# violation. It leaves out repair on global-route parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_prepare.tcl

# DETAILED ROUTE
# Routed to the end, with antenna repair and a second route after it. The
# first passes stopped after one or two iterations on congested guides (runs
# 08 and 09).
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Run 28 stood at 13 violations, all at supply via stacks and rails, over its
# last iterations, and took 2 h 35 min on 11 threads to its 40th, so the route
# ends there.
export DETAILED_ROUTE_END_ITERATION ?= 40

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

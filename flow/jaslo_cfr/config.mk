export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_ROOT)/flow/jaslo_cfr

export DESIGN_NAME = jaslo_cfr
export DESIGN_NICKNAME = jaslo_cfr
export PLATFORM = asap7

# PARTITION VIEWS
# make abstract-cfr_subcarrier writes the abstract and one Liberty model for
# each corner from the partition's placed database. The names are given in
# full, so that a missing view stops the flow rather than leaving the
# partitions untimed. Each can be pointed elsewhere on make's command line.
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base
PARTITION_LEF ?= $(PARTITION_RESULTS)/cfr_subcarrier.lef
PARTITION_SLOW_LIB ?= $(PARTITION_RESULTS)/cfr_subcarrier_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_RESULTS)/cfr_subcarrier_fast.lib

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# OpenSTA takes a library name once, so the fast corner reads run-time
# copies of the typical-only SRAM views under a name of their own, which
# mk/flow_top.mk writes.
TOP_LIB_COPIES ?= $(PROJECT_ROOT)/build/flow/jaslo_cfr/lib
MACRO_FAST_LIBS = $(TOP_LIB_COPIES)/fakeram7_128x64_fast.lib \
                  $(TOP_LIB_COPIES)/fakeregfile_128x64_fast.lib

# Synthesis reads ADDITIONAL_LIBS, and the partition's Liberty there would
# replace the black box of its RTL, which carries a parameter. Its views are
# read from the corner lists only.
# The flow reads a copy of the abstract without its M5 obstruction, which
# pdn.tcl puts back as the top's own (flow/lib/abstract_for_top.tcl says why).
# mk/flow_top.mk writes the copy.
export PARTITION_LEF
PARTITION_TOP_LEF ?= $(TOP_LIB_COPIES)/cfr_subcarrier.lef
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(PARTITION_TOP_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# SOURCES
# The partition's RTL is read for its ports only. It stays a black box, and
# its Liberty, once written, gives its timing.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = cfr_subcarrier
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
export FLOW_SCAN_FREE = 1

# REPORTS
# The stock metrics reports of each stage take minutes at this size, and
# flow/lib/report_placed.tcl and the final report give the figures.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS
# The SRAM views are typical only and stand in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS) $(PARTITION_FAST_LIB)

# FLOORPLAN
# repair_timing at the floorplan stops on this netlist with an assertion in
# OpenSTA's required-time pass (signal 6), so the synthesis buffers are
# removed there instead, and timing is repaired after placement.
export REMOVE_ABC_BUFFERS = 1

# The outline is 1.5 times as tall as wide and is fixed at RTL freeze. Its
# height is the stack of four 93.96 um partitions and three channels with about
# 3.5 um at each end, which keeps the spine at 34.9 um.
export DIE_AREA = 0 0 258 387
export CORE_AREA = 0.108 0.27 257.892 386.73
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Rows keep 0.27 um from a partition's side and 0.81 um from its top and
# bottom, so the 1.35 um channels between partitions hold no rows.
export MACRO_ROWS_HALO_X = 0.27
export MACRO_ROWS_HALO_Y = 0.81

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Global placement and long-wire repair leave some cells over the partitions,
# up to a partition's width from a row with room, so legalization may move a
# cell 130 um either way.
export PLACE_DENSITY = 0.60
export DETAIL_PLACEMENT_ARGS = -max_displacement {130 130}

# The timing-driven passes of global placement only weight nets, and the top
# is buffered once, by the repair that follows on the final placement. Kept,
# the passes' buffers were torn out and inserted again (9,409 and 8,219 in the
# second pass of run 01) while the placement still moved.
export GPL_KEEP_OVERFLOW = 0

# The spine's logic that global placement left in the port strips or over
# the partitions is brought back into the spine before legalization.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/spine_pull.tcl

# Setup repair after global placement, with SLVT allowed and its share capped.
# Long-wire repair estimates signal wires on the layers that the top's long
# nets take (setup.tcl, signal_wire_rc).
export SIGNAL_WIRE_LAYERS = M4 M5 M6 M7
export PRE_RESIZE_TCL = $(TOP_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/resize.tcl

# Scan chains, then setup repair once more on the legal placement.
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl


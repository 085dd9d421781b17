export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_ROOT)/flow/cfr_subcarrier

export DESIGN_NAME = cfr_subcarrier
export DESIGN_NICKNAME = cfr_subcarrier
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/cfr_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/cfr_subcarrier.func.sdc
export FLOW_SCAN_FREE = 1

# SYNTHESIS
# Logic is mapped to LVT, which also gives the flops and clock buffers. RVT is
# loaded for the cells that the RTL names and is barred from mapping and repair
# on make's command line. Mapped with SLVT as well, 36% of the cells were SLVT
# against a limit of 25%.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS
# The placement and repair steps also see SLVT, so that they can swap it in on
# the paths that need it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# FLOORPLAN
# The core holds the 5,840 um2 of cells after global placement and repair
# (run 04) at 58%. Its aspect fills the top's height with four rows of
# partitions. Pins and scan flops are set in FOOTPRINT_TCL, which runs ahead of
# the floorplan's repair and keeps ORFS from placing the pins again.
export DIE_AREA = 0 0 109.512 93.96
export CORE_AREA = 0.54 0.54 108.972 93.42
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

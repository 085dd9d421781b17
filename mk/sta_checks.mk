# FLAT CHECKS
# Timing, clock tree, equalizer reference, SLVT share and utilization of the
# final layout, which signoff does not judge across the hierarchy. Inputs
# default to each level's final ORFS results. STA_DATA=signoff reads the
# netlists and parasitics of signoff's own full runs instead, and
# STA_DATA=placed the estimates that make sta-placed-data writes.
STA_WORK := $(BUILD)/sta_checks
STA_THREADS ?= 2
STA_DATA ?= final

ifeq ($(STA_DATA),final)
STA_PARTITION_NETLIST ?= $(SUBCARRIER_RESULTS)/6_final.v
STA_PARTITION_SPEF_ss ?= $(SUBCARRIER_RESULTS)/6_final.spef
STA_PARTITION_SPEF_ff ?= $(SUBCARRIER_RESULTS)/6_final.spef
STA_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
STA_TOP_SPEF_ss ?= $(TOP_RESULTS)/6_final.spef
STA_TOP_SPEF_ff ?= $(TOP_RESULTS)/6_final.spef
STA_PARTITION_ODB ?= $(SUBCARRIER_RESULTS)/6_final.odb
STA_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
else ifeq ($(STA_DATA),signoff)
STA_PARTITION_NETLIST ?= $(BUILD)/signoff/cfr_subcarrier/layout/final.v
STA_PARTITION_SPEF_ss ?= $(BUILD)/signoff/cfr_subcarrier/parasitics/SS.spef
STA_PARTITION_SPEF_ff ?= $(BUILD)/signoff/cfr_subcarrier/parasitics/FF.spef
STA_TOP_NETLIST ?= $(BUILD)/signoff/jaslo_cfr/layout/final.v
STA_TOP_SPEF_ss ?= $(BUILD)/signoff/jaslo_cfr/parasitics/SS.spef
STA_TOP_SPEF_ff ?= $(BUILD)/signoff/jaslo_cfr/parasitics/FF.spef
STA_PARTITION_ODB ?= $(BUILD)/signoff/cfr_subcarrier/layout/final.odb
STA_TOP_ODB ?= $(BUILD)/signoff/jaslo_cfr/layout/final.odb
else ifeq ($(STA_DATA),placed)
STA_PARTITION_NETLIST ?= $(STA_WORK)/placed/cfr_subcarrier.v
STA_PARTITION_SPEF_ss ?= $(STA_WORK)/placed/cfr_subcarrier.spef
STA_PARTITION_SPEF_ff ?= $(STA_WORK)/placed/cfr_subcarrier.spef
STA_TOP_NETLIST ?= $(STA_WORK)/placed/jaslo_cfr.v
STA_TOP_SPEF_ss ?= $(STA_WORK)/placed/jaslo_cfr.spef
STA_TOP_SPEF_ff ?= $(STA_WORK)/placed/jaslo_cfr.spef
STA_PARTITION_ODB ?= $(STA_WORK)/placed/cfr_subcarrier.odb
STA_TOP_ODB ?= $(STA_WORK)/placed/jaslo_cfr.odb
else
$(error STA_DATA is final, signoff or placed, not '$(STA_DATA)')
endif

# LIBRARIES
# Every flavour of the kit at the corner, and the SRAMs' typical views, which
# the SDC derates.
STA_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
sta_cell_libs = $(foreach vt,LVT RVT SLVT,$(STA_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(STA_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(STA_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(STA_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(STA_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
STA_SRAM_LIBS := $(STA_LIB_DIR)/fakeram7_128x64.lib $(STA_LIB_DIR)/fakeregfile_128x64.lib
STA_LIBS_ss := $(call sta_cell_libs,SS) $(STA_SRAM_LIBS)
STA_LIBS_ff := $(call sta_cell_libs,FF) $(STA_SRAM_LIBS)

# Each OpenSTA session takes the libraries and parasitics of its corner from
# the environment. The flow's FLOW_SCAN_FREE would leave scan_enable free.
STA_TARGETS := flat-timing clock-check eq-reference
$(STA_TARGETS): export PROJECT_ROOT := $(CURDIR)
$(STA_TARGETS): export STA_LIBS_ss := $(STA_LIBS_ss)
$(STA_TARGETS): export STA_LIBS_ff := $(STA_LIBS_ff)
$(STA_TARGETS): export STA_TOP_NETLIST := $(STA_TOP_NETLIST)
$(STA_TARGETS): export STA_TOP_SPEF_ss := $(STA_TOP_SPEF_ss)
$(STA_TARGETS): export STA_TOP_SPEF_ff := $(STA_TOP_SPEF_ff)
$(STA_TARGETS): export STA_PARTITION_NETLIST := $(STA_PARTITION_NETLIST)
$(STA_TARGETS): export STA_PARTITION_SPEF_ss := $(STA_PARTITION_SPEF_ss)
$(STA_TARGETS): export STA_PARTITION_SPEF_ff := $(STA_PARTITION_SPEF_ff)

# Runs a check ($1) in one session for each corner and mode ($2) with its
# script ($3), prints the verdict lines and fails when a session failed or
# gave no verdict. Each session's log stays in the check's folder.
STA_LINES := ^(PASS|FAIL|NOTE)  |^(corner|ss|ff) 
define STA_RUNS
	@mkdir -p $(STA_WORK)/$(1)
	@status=0; for run in $(2); do \
	    corner=$${run%%:*}; mode=$${run##*:}; log=$(STA_WORK)/$(1)/$$corner-$$mode.log; \
	    echo "$(1): $$corner $$mode, log $$log"; \
	    env -u FLOW_SCAN_FREE STA_CORNER=$$corner STA_MODE=$$mode \
	        sta -no_init -no_splash -exit -threads $(STA_THREADS) $(3) > $$log 2>&1 || status=1; \
	    grep -E '$(STA_LINES)' $$log || { echo "FAIL  $$log has no verdict"; status=1; }; \
	    tail -n 1 $$log | grep -q '^PASS' || status=1; \
	done; exit $$status
endef

.PHONY: flat-timing clock-check eq-reference slvt-share utilization sta-checks sta-placed-data
sta-checks: flat-timing clock-check eq-reference slvt-share utilization

# FLAT TIMING
flat-timing:
	$(call STA_RUNS,flat_timing,ss:func ff:func ss:shift ff:shift,scripts/sta_flat_timing.tcl)

# CLOCK TREE
clock-check:
	$(call STA_RUNS,clock_check,ss:func ff:func,scripts/sta_clock_check.tcl)

# EQUALIZER REFERENCE
eq-reference:
	$(call STA_RUNS,eq_reference,ss:func ff:func,scripts/sta_eq_reference.tcl)

# SLVT SHARE AND UTILIZATION
slvt-share:
	@mkdir -p $(STA_WORK)
	SLVT_PARTITION_ODB=$(STA_PARTITION_ODB) SLVT_TOP_ODB=$(STA_TOP_ODB) \
	    openroad -exit -no_init -no_splash -threads $(STA_THREADS) -log $(STA_WORK)/slvt_share.log scripts/slvt_share.tcl

utilization:
	@mkdir -p $(STA_WORK)
	UTILIZATION_PARTITION_ODB=$(STA_PARTITION_ODB) UTILIZATION_TOP_ODB=$(STA_TOP_ODB) \
	    openroad -exit -no_init -no_splash -threads $(STA_THREADS) -log $(STA_WORK)/utilization.log scripts/utilization.tcl

# ESTIMATES FROM THE PLACED LEVELS
# Netlists and parasitics for trying the flat checks before both levels are
# routed. A level's final results are taken as they are where they exist, and
# otherwise its clock tree or placed database with placement-estimated
# parasitics. Every figure from these is an estimate.
STA_PLACED_PARTITION := $(firstword $(wildcard $(SUBCARRIER_RESULTS)/6_final.odb $(SUBCARRIER_RESULTS)/4_cts.odb) \
    $(SUBCARRIER_RESULTS)/3_place.odb)
STA_PLACED_TOP := $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/4_cts.odb) $(TOP_RESULTS)/3_place.odb)
STA_ESTIMATE = ESTIMATE_ODB=$(STA_WORK)/placed/$(1).odb ESTIMATE_NETLIST=$(STA_WORK)/placed/$(1).v \
    ESTIMATE_SPEF=$(STA_WORK)/placed/$(1).spef ESTIMATE_LIBS="$(STA_LIBS_ss)" \
    openroad -exit -no_init -no_splash -threads $(STA_THREADS) -log $(STA_WORK)/placed/$(1).log scripts/sta_write_estimate.tcl

# Copies level $1's database $2, and its final netlist and SPEF or estimates.
define STA_PLACED_LEVEL
	cp $(2) $(STA_WORK)/placed/$(1).odb
	$(if $(filter %/6_final.odb,$(2)),cp $(2:.odb=.v) $(STA_WORK)/placed/$(1).v && cp $(2:.odb=.spef) $(STA_WORK)/placed/$(1).spef,$(call STA_ESTIMATE,$(1)))
	echo "$(1) from $(2)" >> $(STA_WORK)/placed/source.txt
endef

sta-placed-data:
	mkdir -p $(STA_WORK)/placed
	rm -f $(STA_WORK)/placed/source.txt
	$(call STA_PLACED_LEVEL,cfr_subcarrier,$(STA_PLACED_PARTITION))
	$(call STA_PLACED_LEVEL,jaslo_cfr,$(STA_PLACED_TOP))
	cat $(STA_WORK)/placed/source.txt

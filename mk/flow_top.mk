# TOP LEVEL FLOW
# ORFS runs jaslo_cfr from flow/jaslo_cfr/config.mk into build/flow/jaslo_cfr.
TOP_CONFIG := $(abspath flow/jaslo_cfr/config.mk)
TOP_WORK := $(abspath $(BUILD)/flow/jaslo_cfr)
TOP_RESULTS := $(TOP_WORK)/results/asap7/jaslo_cfr/base
TOP_CORES ?= 4

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# whole list is given here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# Fast-corner copies of the SRAM views, renamed so that OpenSTA keeps both.
TOP_LIB_COPIES := $(TOP_WORK)/lib
TOP_FAST_LIBS := $(TOP_LIB_COPIES)/fakeram7_128x64_fast.lib $(TOP_LIB_COPIES)/fakeregfile_128x64_fast.lib

$(TOP_LIB_COPIES)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

# ORFS tracks the hook scripts that it is given, but not the config's
# values, the settings and procedures that the hooks source or the partition
# views, so a change there starts the floorplan afresh. The floorplan takes
# the partitions' size and pins from the abstract.
TOP_SETTINGS := $(TOP_WORK)/settings.stamp
$(TOP_SETTINGS): flow/jaslo_cfr/config.mk flow/jaslo_cfr/setup.tcl flow/jaslo_cfr/resize.tcl flow/lib/pins.tcl flow/lib/scan.tcl \
    $(SUBCARRIER_VIEWS)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(@D)
	touch $@

.PHONY: synth-jaslo_cfr floorplan-jaslo_cfr globalplace-jaslo_cfr place-jaslo_cfr clean-jaslo_cfr
synth-jaslo_cfr: $(TOP_FAST_LIBS)
	$(TOP_FLOW) synth

floorplan-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_SETTINGS)
	$(TOP_FLOW) floorplan

globalplace-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_SETTINGS)
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

place-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_SETTINGS)
	$(TOP_FLOW) place

clean-jaslo_cfr:
	rm -rf $(TOP_WORK)

# PLACED REPORT AND STOP CHECKS
# The shared flow scripts on the placed top: cell counts and slack at SS, and
# the checks that stop a flow (constraints that match nothing, unconstrained
# endpoints, illegal macros, unconnected supplies).
.PHONY: report-jaslo_cfr check-placed-jaslo_cfr
report-jaslo_cfr: place-jaslo_cfr
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_8_report \
	    REPORT_ODB=$(TOP_RESULTS)/3_place.odb

check-placed-jaslo_cfr: place-jaslo_cfr
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=3_7_check \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb

# EARLY SIGN-OFF
# The placed top against its constraints and tap rule, with the partitions
# timed by their views.
.PHONY: early-jaslo_cfr
early-jaslo_cfr: place-jaslo_cfr $(SUBCARRIER_VIEWS)
	$(SIGNOFF) run signoff/jaslo_cfr.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/jaslo_cfr.early

# FLOORPLAN CHECK
# The partition's globally placed database, as CI builds it, and the top's
# placed one against the floorplan and scan targets. The top is judged after
# legalization, since its channels and keep-outs are only clear of cells then.
PARTITION_RESULTS := $(abspath $(BUILD)/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base)
FLOORPLAN_CHECK = PROJECT_ROOT=$(CURDIR) openroad -exit -no_init -log $(BUILD)/check_floorplan/$(1).log scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cfr_subcarrier check-floorplan-jaslo_cfr
check-floorplan: check-floorplan-cfr_subcarrier check-floorplan-jaslo_cfr

check-floorplan-cfr_subcarrier: globalplace-cfr_subcarrier
	mkdir -p $(BUILD)/check_floorplan
	CHECK_LEVEL=cfr_subcarrier CHECK_ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb \
	    CHECK_REPORTS=$(subst /results/,/reports/,$(PARTITION_RESULTS)) \
	    $(call FLOORPLAN_CHECK,cfr_subcarrier)

check-floorplan-jaslo_cfr: place-jaslo_cfr
	mkdir -p $(BUILD)/check_floorplan
	CHECK_LEVEL=jaslo_cfr CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	    CHECK_REPORTS=$(subst /results/,/reports/,$(TOP_RESULTS)) \
	    $(call FLOORPLAN_CHECK,jaslo_cfr)

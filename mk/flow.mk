# PARTITION FLOW
# ORFS runs cfr_subcarrier from flow/cfr_subcarrier/config.mk into
# build/flow/cfr_subcarrier. Each stage target leaves its database in the results
# folder there, and the next stage starts from it.
SUBCARRIER_CONFIG := $(abspath flow/cfr_subcarrier/config.mk)
SUBCARRIER_WORK := $(abspath $(BUILD)/flow/cfr_subcarrier)
SUBCARRIER_RESULTS := $(SUBCARRIER_WORK)/results/asap7/cfr_subcarrier/base
SUBCARRIER_REPORTS := $(SUBCARRIER_WORK)/reports/asap7/cfr_subcarrier/base
SUBCARRIER_REPORTED := $(SUBCARRIER_REPORTS)/final_summary_slow.txt
SUBCARRIER_CORES ?= 8

# DFFHQx4 has no scan twin, and RVT is kept out of mapping and repair. The
# platform resets DONT_USE_CELLS, so the whole list is given on the command line.
SUBCARRIER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

SUBCARRIER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    WORK_HOME=$(SUBCARRIER_WORK) NUM_CORES=$(SUBCARRIER_CORES) DONT_USE_CELLS='$(SUBCARRIER_DONT_USE)'
SUBCARRIER_FLOW = $(SUBCARRIER_ORFS) DESIGN_CONFIG=$(SUBCARRIER_CONFIG)

# From the clock tree on, ORFS reads backend.mk, which adds the later stages'
# settings to config.mk.
SUBCARRIER_BACKEND_CONFIG := $(abspath flow/cfr_subcarrier/backend.mk)
SUBCARRIER_BACKEND = $(SUBCARRIER_ORFS) DESIGN_CONFIG=$(SUBCARRIER_BACKEND_CONFIG)

# From filler placement on, finish.mk adds its settings to backend.mk.
SUBCARRIER_FINISH_CONFIG := $(abspath flow/cfr_subcarrier/finish.mk)
SUBCARRIER_FINISH = $(SUBCARRIER_ORFS) DESIGN_CONFIG=$(SUBCARRIER_FINISH_CONFIG)

SUBCARRIER_RTL := $(wildcard rtl/partition/*.sv) rtl/common/cfr_clock_gate.sv
SUBCARRIER_FLOORPLAN_TCL := flow/cfr_subcarrier/setup.tcl flow/cfr_subcarrier/floorplan.tcl \
    flow/cfr_subcarrier/pdn.tcl flow/lib/pins.tcl flow/lib/scan.tcl
SUBCARRIER_GLOBAL_TCL := flow/cfr_subcarrier/setup.tcl flow/cfr_subcarrier/place.tcl flow/lib/scan.tcl \
    flow/lib/check_placed.tcl
SUBCARRIER_PLACE_TCL := flow/cfr_subcarrier/resize.tcl flow/cfr_subcarrier/detail_place.tcl \
    flow/lib/check_placed.tcl flow/lib/report_placed.tcl
SUBCARRIER_CHECK = $(SUBCARRIER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_placed.tcl

.PHONY: synth-cfr_subcarrier floorplan-cfr_subcarrier globalplace-cfr_subcarrier place-cfr_subcarrier \
    cts-cfr_subcarrier grt-cfr_subcarrier route-cfr_subcarrier final-cfr_subcarrier views-cfr_subcarrier \
    abstract-cfr_subcarrier early-cfr_subcarrier picture-cfr_subcarrier picture-routed-cfr_subcarrier \
    clean-cfr_subcarrier
synth-cfr_subcarrier: $(SUBCARRIER_RESULTS)/1_synth.v
floorplan-cfr_subcarrier: $(SUBCARRIER_RESULTS)/2_floorplan.odb
globalplace-cfr_subcarrier: $(SUBCARRIER_RESULTS)/3_3_place_gp.odb
place-cfr_subcarrier: $(SUBCARRIER_RESULTS)/3_place.odb
cts-cfr_subcarrier: $(SUBCARRIER_RESULTS)/4_cts.odb $(SUBCARRIER_REPORTS)/cts_summary_slow.txt
grt-cfr_subcarrier: $(SUBCARRIER_RESULTS)/5_1_grt.odb $(SUBCARRIER_REPORTS)/grt_summary_slow.txt
route-cfr_subcarrier: $(SUBCARRIER_RESULTS)/5_route.odb
final-cfr_subcarrier: $(SUBCARRIER_RESULTS)/6_final.gds $(SUBCARRIER_REPORTED)

# SYNTHESIS
# ORFS does not track its own settings, so synthesis starts afresh whenever the
# configuration, the RTL or the constraints change. Sign-off reads the netlist
# as 1_synth.v.
$(SUBCARRIER_RESULTS)/1_synth.v: $(SUBCARRIER_CONFIG) $(SUBCARRIER_RTL) constraints/cfr_subcarrier.func.sdc
	$(SUBCARRIER_FLOW) clean_synth
	$(SUBCARRIER_FLOW) synth
	cp $(SUBCARRIER_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# Pins, scan flops, taps and the power grid.
$(SUBCARRIER_RESULTS)/2_floorplan.odb: $(SUBCARRIER_RESULTS)/1_synth.v $(SUBCARRIER_FLOORPLAN_TCL)
	$(SUBCARRIER_FLOW) do-floorplan

# GLOBAL PLACEMENT
# Global placement and scan chains, then the checks that stop the flow:
# constraints that match nothing, unconstrained endpoints, misplaced macros and
# unconnected supplies.
$(SUBCARRIER_RESULTS)/3_3_place_gp.odb: $(SUBCARRIER_RESULTS)/2_floorplan.odb $(SUBCARRIER_GLOBAL_TCL)
	$(SUBCARRIER_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(SUBCARRIER_CHECK) RUN_LOG_NAME_STEM=3_3_check CHECK_ODB=$@ CHECK_LEGAL=0 \
	    || { mv $@ $(@:.odb=-failed.odb); exit 1; }

# PLACEMENT
# Setup repair, legalization, the same checks with legal cells, and the report.
$(SUBCARRIER_RESULTS)/3_place.odb: $(SUBCARRIER_RESULTS)/3_3_place_gp.odb $(SUBCARRIER_PLACE_TCL)
	$(SUBCARRIER_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(SUBCARRIER_CHECK) RUN_LOG_NAME_STEM=3_7_check CHECK_ODB=$@ \
	    || { mv $@ $(@:.odb=-failed.odb); exit 1; }
	$(SUBCARRIER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_8_report \
	    REPORT_ODB=$@

# CLOCK TREE
# The tree, then setup and hold repair against the port budgets read again on
# the built tree, and a summary of slack and clock arrival at FF and SS in the
# functional mode.
SUBCARRIER_REPORT = $(SUBCARRIER_FINISH) run RUN_SCRIPT=$(CURDIR)/flow/cfr_subcarrier/report_routed.tcl

$(SUBCARRIER_RESULTS)/4_cts.odb: $(SUBCARRIER_RESULTS)/3_place.odb $(SUBCARRIER_BACKEND_CONFIG) \
    flow/cfr_subcarrier/pre_clock.tcl flow/cfr_subcarrier/clock.tcl
	$(SUBCARRIER_BACKEND) do-cts

$(SUBCARRIER_REPORTS)/cts_summary_slow.txt: $(SUBCARRIER_RESULTS)/4_cts.odb flow/cfr_subcarrier/report_routed.tcl
	$(SUBCARRIER_REPORT) CORNERS=fast REPORT_NAME=cts_summary RUN_LOG_NAME_STEM=4_2_summary_fast REPORT_ODB=$<
	$(SUBCARRIER_REPORT) CORNERS=slow REPORT_NAME=cts_summary RUN_LOG_NAME_STEM=4_2_summary_slow REPORT_ODB=$<

# GLOBAL ROUTE
# Repair on global-route parasitics, antenna repair, then the guides. Detailed
# routing starts only from a database without overflow.
$(SUBCARRIER_RESULTS)/5_1_grt.odb: $(SUBCARRIER_RESULTS)/4_cts.odb
	$(SUBCARRIER_BACKEND) do-5_1_grt

$(SUBCARRIER_REPORTS)/grt_summary_slow.txt: $(SUBCARRIER_RESULTS)/5_1_grt.odb flow/cfr_subcarrier/report_routed.tcl
	$(SUBCARRIER_REPORT) CORNERS=fast REPORT_NAME=grt_summary RUN_LOG_NAME_STEM=5_1_summary_fast REPORT_ODB=$<
	$(SUBCARRIER_REPORT) CORNERS=slow REPORT_NAME=grt_summary RUN_LOG_NAME_STEM=5_1_summary_slow REPORT_ODB=$<

# DETAILED ROUTE
# Detailed routing with antenna repair, then filler cells.
$(SUBCARRIER_RESULTS)/5_2_route.odb: $(SUBCARRIER_RESULTS)/5_1_grt.odb
	$(SUBCARRIER_BACKEND) do-5_2_route

$(SUBCARRIER_RESULTS)/5_route.odb: $(SUBCARRIER_RESULTS)/5_2_route.odb $(SUBCARRIER_FINISH_CONFIG)
	$(SUBCARRIER_FINISH) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
# 6_final.odb, .v, .sdc and .spef come from the final report, and the GDS is
# streamed from 6_final.def. The summary reads the extracted parasitics at SS,
# then at FF, each in a session of its own.

$(SUBCARRIER_RESULTS)/6_final.odb: $(SUBCARRIER_RESULTS)/5_route.odb
	$(SUBCARRIER_FINISH) do-finish

$(SUBCARRIER_RESULTS)/6_final.gds: $(SUBCARRIER_RESULTS)/6_final.odb
	$(SUBCARRIER_FINISH) do-gds

$(SUBCARRIER_REPORTED): $(SUBCARRIER_RESULTS)/6_final.odb flow/cfr_subcarrier/report_routed.tcl
	$(SUBCARRIER_REPORT) CORNERS=fast REPORT_NAME=final_summary RUN_LOG_NAME_STEM=6_summary_fast \
	    REPORT_ODB=$(SUBCARRIER_RESULTS)/6_final.odb REPORT_SPEF=$(SUBCARRIER_RESULTS)/6_final.spef
	$(SUBCARRIER_REPORT) CORNERS=slow REPORT_NAME=final_summary RUN_LOG_NAME_STEM=6_summary_slow \
	    REPORT_ODB=$(SUBCARRIER_RESULTS)/6_final.odb REPORT_SPEF=$(SUBCARRIER_RESULTS)/6_final.spef

# PARTITION VIEWS
# The abstract LEF and a Liberty model for each corner (the typical one for
# sign-off only), for the top. Each corner is written in a session of its own,
# since with several loaded the fast model takes the slow corner's clock to
# output. Each library has its own name, so that the top can load two. Until
# the partition is routed, the views come from its placed database and are
# estimates.
SUBCARRIER_VIEWS := $(SUBCARRIER_RESULTS)/cfr_subcarrier.lef $(SUBCARRIER_RESULTS)/cfr_subcarrier_slow.lib \
    $(SUBCARRIER_RESULTS)/cfr_subcarrier_typ.lib $(SUBCARRIER_RESULTS)/cfr_subcarrier_fast.lib
# CI writes them from the globally placed partition (SUBCARRIER_VIEW_STAGE =
# 3_3_place_gp), since its pins are placed by then and the top's checks in CI
# need only estimates; that takes the partition's legalization and repair off
# CI's longest group.
SUBCARRIER_VIEW_STAGE ?= 3_place
SUBCARRIER_VIEW = $(SUBCARRIER_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cfr_subcarrier/views.tcl \
    VIEW_ODB=$(SUBCARRIER_RESULTS)/$(SUBCARRIER_VIEW_STAGE).odb

abstract-cfr_subcarrier: $(SUBCARRIER_VIEWS)

$(SUBCARRIER_VIEWS) &: $(SUBCARRIER_RESULTS)/$(SUBCARRIER_VIEW_STAGE).odb flow/cfr_subcarrier/views.tcl
	rm -f $(SUBCARRIER_VIEWS)
	$(SUBCARRIER_VIEW) CORNERS=slow VIEW_LEF=1 RUN_LOG_NAME_STEM=3_9_views_slow
	$(SUBCARRIER_VIEW) CORNERS=typ VIEW_LEF=0 RUN_LOG_NAME_STEM=3_9_views_typ
	$(SUBCARRIER_VIEW) CORNERS=fast VIEW_LEF=0 RUN_LOG_NAME_STEM=3_9_views_fast
	for view in $(SUBCARRIER_VIEWS); do test -s $$view || { echo "missing $$view"; exit 1; }; done

# ROUTED VIEWS
# The same views from the routed database and its extracted parasitics, with
# the clock tree built, so that the models carry the partition's insertion.
# They replace the placed views at the top once the partition is routed.
SUBCARRIER_VIEW_DIR := $(SUBCARRIER_WORK)/views
SUBCARRIER_ROUTED_VIEWS := $(addprefix $(SUBCARRIER_VIEW_DIR)/,cfr_subcarrier.lef cfr_subcarrier_slow.lib \
    cfr_subcarrier_typ.lib cfr_subcarrier_fast.lib)
SUBCARRIER_ROUTED_VIEW = $(SUBCARRIER_FINISH) run RUN_SCRIPT=$(CURDIR)/flow/cfr_subcarrier/views_routed.tcl \
    VIEW_ODB=$(SUBCARRIER_RESULTS)/6_final.odb VIEW_SPEF=$(SUBCARRIER_RESULTS)/6_final.spef \
    VIEW_DIR=$(SUBCARRIER_VIEW_DIR)

views-cfr_subcarrier: $(SUBCARRIER_ROUTED_VIEWS)

$(SUBCARRIER_ROUTED_VIEWS) &: $(SUBCARRIER_RESULTS)/6_final.odb flow/cfr_subcarrier/views_routed.tcl
	rm -f $(SUBCARRIER_ROUTED_VIEWS)
	$(SUBCARRIER_ROUTED_VIEW) CORNERS=slow VIEW_LEF=1 RUN_LOG_NAME_STEM=6_views_slow
	$(SUBCARRIER_ROUTED_VIEW) CORNERS=typ VIEW_LEF=0 RUN_LOG_NAME_STEM=6_views_typ
	$(SUBCARRIER_ROUTED_VIEW) CORNERS=fast VIEW_LEF=0 RUN_LOG_NAME_STEM=6_views_fast
	for view in $(SUBCARRIER_ROUTED_VIEWS); do test -s $$view || { echo "missing $$view"; exit 1; }; done

# EARLY SIGN-OFF
# The globally placed database, with its chains and taps, against the
# partition's constraints and tap rule, as CI runs it.
early-cfr_subcarrier: $(SUBCARRIER_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/cfr_subcarrier.toml --early $<

clean-cfr_subcarrier:
	rm -rf $(SUBCARRIER_WORK)

# PICTURES
# Small PNGs of the placed and the routed partition, for the run records. The
# routed one is drawn from the final DEF.
SUBCARRIER_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

picture-cfr_subcarrier: $(SUBCARRIER_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$(SUBCARRIER_WORK)/placed.def openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(SUBCARRIER_WORK)/placed.def $(SUBCARRIER_WORK)/placed.png $(SUBCARRIER_LEFS)

picture-routed-cfr_subcarrier: $(SUBCARRIER_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/lib/picture.py $(SUBCARRIER_RESULTS)/6_final.def $(SUBCARRIER_WORK)/routed.png $(SUBCARRIER_LEFS)

# TOP LEVEL FLOW
# ORFS runs jaslo_cfr from flow/jaslo_cfr/config.mk into build/flow/jaslo_cfr.
TOP_CONFIG := $(abspath flow/jaslo_cfr/config.mk)
TOP_WORK := $(abspath $(BUILD)/flow/jaslo_cfr)
TOP_RESULTS := $(TOP_WORK)/results/asap7/jaslo_cfr/base
# Runs 18 and 19 in runs/ were made on 12 threads (earlier ones on 8), and
# detailed routing differs with the thread count.
TOP_CORES ?= 12

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# whole list is given here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# PARTITION VIEWS
# CI lays the top out on the partition's placed views. The full build
# (TOP_VIEWS=routed) uses the routed abstract and timing models from the
# floorplan on, since sign-off reads the routed abstract, whose obstructions
# differ from the placed one's (run 08). A change of the choice starts the
# floorplan afresh. A build keeps its choice: a make call that names no
# TOP_VIEWS, such as a simulation check, takes the one that the build folder
# holds, so that it never switches the views and restarts the floorplan.
TOP_VIEW_CHOICE := $(TOP_WORK)/views.choice
ifeq ($(origin TOP_VIEWS),undefined)
TOP_VIEWS := $(or $(shell cat $(TOP_VIEW_CHOICE) 2>/dev/null),placed)
endif
ifeq ($(TOP_VIEWS),routed)
TOP_VIEW_FILES = $(SUBCARRIER_ROUTED_VIEWS)
TOP_ABSTRACT = $(SUBCARRIER_VIEW_DIR)/cfr_subcarrier.lef
TOP_VIEW_SETTINGS = PARTITION_LEF=$(SUBCARRIER_VIEW_DIR)/cfr_subcarrier.lef \
    PARTITION_SLOW_LIB=$(SUBCARRIER_VIEW_DIR)/cfr_subcarrier_slow.lib \
    PARTITION_FAST_LIB=$(SUBCARRIER_VIEW_DIR)/cfr_subcarrier_fast.lib
else ifeq ($(TOP_VIEWS),placed)
TOP_VIEW_FILES = $(SUBCARRIER_VIEWS)
TOP_ABSTRACT = $(SUBCARRIER_RESULTS)/cfr_subcarrier.lef
TOP_VIEW_SETTINGS =
else
$(error TOP_VIEWS is placed or routed, not $(TOP_VIEWS))
endif

$(shell mkdir -p $(TOP_WORK) && { test "$$(cat $(TOP_VIEW_CHOICE) 2>/dev/null)" = "$(TOP_VIEWS)" || echo $(TOP_VIEWS) > $(TOP_VIEW_CHOICE); })

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_VIEW_SETTINGS)

# Fast-corner copies of the SRAM views, renamed so that OpenSTA keeps both.
TOP_LIB_COPIES := $(TOP_WORK)/lib
TOP_FAST_LIBS := $(TOP_LIB_COPIES)/fakeram7_128x64_fast.lib $(TOP_LIB_COPIES)/fakeregfile_128x64_fast.lib

$(TOP_LIB_COPIES)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

# The partition abstract as the top reads it, without its M5 obstruction,
# which the final database takes back.
TOP_ABSTRACT_LAYER := M5
TOP_ABSTRACT_COPY := $(TOP_LIB_COPIES)/cfr_subcarrier.lef
TOP_FAST_LIBS += $(TOP_ABSTRACT_COPY)
$(TOP_ABSTRACT_COPY): $(TOP_ABSTRACT) flow/lib/abstract_for_top.tcl $(TOP_VIEW_CHOICE)
	mkdir -p $(@D)
	tclsh flow/lib/abstract_for_top.tcl $< $@ $(TOP_ABSTRACT_LAYER)

# ORFS tracks the hook scripts that it is given, but not the config's
# values, the settings and procedures that the hooks source or the partition
# views, so a change there starts the floorplan afresh. The floorplan takes
# the partitions' size and pins from the abstract. A change of a placement
# hook starts again from global placement, and one of a later stage's hooks
# or settings from that stage.
TOP_SETTINGS := $(TOP_WORK)/settings.stamp
$(TOP_SETTINGS): flow/jaslo_cfr/config.mk flow/jaslo_cfr/setup.tcl flow/lib/pins.tcl flow/lib/scan.tcl \
    $(TOP_VIEW_CHOICE) $(TOP_VIEW_FILES)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(@D)
	touch $@

TOP_PLACE_HOOKS := $(TOP_WORK)/place_hooks.stamp
$(TOP_PLACE_HOOKS): $(TOP_SETTINGS) flow/jaslo_cfr/spine_pull.tcl flow/jaslo_cfr/pre_resize.tcl flow/jaslo_cfr/resize.tcl flow/jaslo_cfr/detail_place.tcl flow/jaslo_cfr/scan.tcl
	rm -f $(TOP_RESULTS)/3_3_* $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	touch $@

.PHONY: synth-jaslo_cfr floorplan-jaslo_cfr globalplace-jaslo_cfr place-jaslo_cfr clean-jaslo_cfr
synth-jaslo_cfr: $(TOP_FAST_LIBS)
	$(TOP_FLOW) synth

# Yosys alone reads no partition view, so CI runs it beside the partition's
# flow. The synth target then only loads its netlist with the abstract.
.PHONY: yosys-jaslo_cfr
yosys-jaslo_cfr:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

floorplan-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_SETTINGS)
	$(TOP_FLOW) floorplan

globalplace-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_SETTINGS)
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

place-jaslo_cfr: $(TOP_FAST_LIBS) $(TOP_PLACE_HOOKS)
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
	$(SIGNOFF) run signoff/jaslo_cfr.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/jaslo_cfr.early \
	    -D partition_views=$(BUILD)/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base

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

# CLOCK TREE TO GDS
# From the clock tree on, ORFS reads backend.mk, which adds the later stages'
# settings to config.mk. ORFS is called stage by stage here, since its own
# rules would start again from synthesis once a newer partition view stands
# among its library files.
TOP_BACKEND_CONFIG := $(abspath flow/jaslo_cfr/backend.mk)
TOP_REPORTS := $(subst /results/,/reports/,$(TOP_RESULTS))
TOP_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) \
    WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_VIEW_SETTINGS)
TOP_REPORT = $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/report_stage.tcl

.PHONY: cts-jaslo_cfr grt-jaslo_cfr route-jaslo_cfr final-jaslo_cfr
cts-jaslo_cfr: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/cts_summary_slow.txt
grt-jaslo_cfr: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/grt_summary_slow.txt
route-jaslo_cfr: $(TOP_RESULTS)/5_route.odb
final-jaslo_cfr: $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/final_summary_slow.txt

$(TOP_RESULTS)/3_place.odb: $(TOP_FAST_LIBS) $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) place

# CLOCK TREE
# SRAM, forwarding, partition and divider clock pins off the nets and the
# large clock gates cloned by place, the tree, then the pins hung on their
# domains' trees, the dividers clocked at the root and the groups balanced,
# with the slow corner alone. Setup and hold are then repaired against the
# port budgets of the built tree, one corner a session: setup at SS, hold at
# FF, hold at SS, and setup at SS again. Hold at SS is its own session because
# the equalizer inputs miss hold only there, where their registers clock
# furthest after the mean arrival that the budgets count from (run 09).
TOP_CLOCK_TCL := flow/jaslo_cfr/clock_prepare.tcl flow/jaslo_cfr/clock.tcl flow/jaslo_cfr/clock_procs.tcl
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_BACKEND_CONFIG) $(TOP_CLOCK_TCL)
	$(TOP_BACKEND) CORNERS=slow do-4_1_cts

TOP_REPAIR = $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/clock_repair.tcl
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb flow/jaslo_cfr/clock_repair.tcl
	$(TOP_REPAIR) CORNERS=slow REPAIR_KIND=setup REPAIR_INPUT=4_1_cts.odb REPAIR_OUTPUT=4_2_setup.odb \
	    RUN_LOG_NAME_STEM=4_2_setup
	$(TOP_REPAIR) CORNERS=fast REPAIR_KIND=hold REPAIR_INPUT=4_2_setup.odb REPAIR_OUTPUT=4_3_hold_fast.odb \
	    RUN_LOG_NAME_STEM=4_3_hold_fast
	$(TOP_REPAIR) CORNERS=slow REPAIR_KIND=hold REPAIR_INPUT=4_3_hold_fast.odb REPAIR_OUTPUT=4_3_hold.odb \
	    RUN_LOG_NAME_STEM=4_3_hold_slow
	$(TOP_REPAIR) CORNERS=slow REPAIR_KIND=setup REPAIR_INPUT=4_3_hold.odb REPAIR_OUTPUT=4_cts.odb \
	    REPAIR_SDC=4_cts.sdc RUN_LOG_NAME_STEM=4_4_setup

# Slack by clock group, cells and clock arrivals, at each corner in a session
# of its own.
TOP_SUMMARY = $(TOP_REPORT) CORNERS=fast REPORT_NAME=$(1)_summary RUN_LOG_NAME_STEM=$(1)_summary_fast \
        REPORT_ODB=$(2) $(3) && \
    $(TOP_REPORT) CORNERS=slow REPORT_NAME=$(1)_summary RUN_LOG_NAME_STEM=$(1)_summary_slow \
        REPORT_ODB=$(2) $(3)
TOP_SUMMARY_TCL := flow/jaslo_cfr/report_stage.tcl flow/jaslo_cfr/clock_procs.tcl

$(TOP_REPORTS)/cts_summary_slow.txt: $(TOP_RESULTS)/4_cts.odb $(TOP_SUMMARY_TCL)
	$(call TOP_SUMMARY,cts,$<)

# GLOBAL ROUTE
# The strip that the routed partition abstract blocks beyond the placed one,
# the routing resources and the clock nets' rules (route_prepare.tcl), then the
# guides with the clock trees balanced again on them (global_route.tcl and
# clock_balance.tcl), with the slow corner alone. The first route
# (5_1_0_first_grt.odb), without extra iterations against overflow, serves
# only the repair of slew, capacitance and setup on its parasitics
# (route_repair.tcl), and the repaired database is routed again from the
# start with 40 of them (5_1_0_grt.odb, TOP_ROUTE_ITERATIONS). The balance starts from that route in
# a session of its own (route_balance.tcl), and setup is repaired on those
# routes by sizing alone (route_size.tcl). Hold is then repaired on the
# global routes, at FF and at SS in sessions of their own (route_hold.tcl).
TOP_GLOBAL_ROUTE = $(TOP_BACKEND) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/global_route.tcl
$(TOP_RESULTS)/5_1_0_first_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/jaslo_cfr/route_prepare.tcl \
    flow/jaslo_cfr/global_route.tcl
	$(TOP_GLOBAL_ROUTE) ROUTE_INPUT=4_cts.odb ROUTE_OUTPUT=5_1_0_first_grt.odb ROUTE_ITERATIONS=0 \
	    ROUTE_REPORT=congestion_first.rpt RUN_LOG_NAME_STEM=5_1_0_first_grt

$(TOP_RESULTS)/4_5_repaired.odb: $(TOP_RESULTS)/5_1_0_first_grt.odb flow/jaslo_cfr/route_repair.tcl
	$(TOP_BACKEND) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_1_0_repair

TOP_ROUTE_ITERATIONS ?= 40
$(TOP_RESULTS)/5_1_0_grt.odb: $(TOP_RESULTS)/4_5_repaired.odb flow/jaslo_cfr/route_prepare.tcl \
    flow/jaslo_cfr/global_route.tcl
	$(TOP_GLOBAL_ROUTE) ROUTE_INPUT=4_5_repaired.odb ROUTE_OUTPUT=5_1_0_grt.odb ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	    ROUTE_REPORT=congestion.rpt RUN_LOG_NAME_STEM=5_1_grt

TOP_ROUTE_HOLD = $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/route_hold.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_1_0_grt.odb flow/jaslo_cfr/route_balance.tcl \
    flow/jaslo_cfr/clock_balance.tcl flow/jaslo_cfr/clock_procs.tcl flow/jaslo_cfr/route_size.tcl \
    flow/jaslo_cfr/route_hold.tcl
	$(TOP_BACKEND) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/route_balance.tcl RUN_LOG_NAME_STEM=5_1_1_balance
	$(TOP_BACKEND) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/route_size.tcl RUN_LOG_NAME_STEM=5_1_1_size
	$(TOP_ROUTE_HOLD) CORNERS=fast REPAIR_INPUT=5_1_1_sized.odb REPAIR_OUTPUT=5_1_2_hold_fast.odb \
	    RUN_LOG_NAME_STEM=5_1_2_hold_fast
	$(TOP_ROUTE_HOLD) CORNERS=slow REPAIR_INPUT=5_1_2_hold_fast.odb REPAIR_OUTPUT=5_1_grt.odb \
	    RUN_LOG_NAME_STEM=5_1_3_hold_slow

$(TOP_REPORTS)/grt_summary_slow.txt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_SUMMARY_TCL)
	$(call TOP_SUMMARY,grt,$<)

# DETAILED ROUTE
# Started from guides without overflow and with setup at SS within 5% of the
# clk_core period, as the global route summary gives it. The first pass to
# GDS routes however dirty (ROUTE_READY_STRICT=0 only reports the two).
ROUTE_READY_STRICT ?= 0
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/grt_summary_slow.txt
	ROUTE_READY_STRICT=$(ROUTE_READY_STRICT) flow/jaslo_cfr/route_ready.sh \
	    $(TOP_WORK)/logs/asap7/jaslo_cfr/base/5_1_grt.log $(TOP_REPORTS)/grt_summary_slow.txt
	$(TOP_BACKEND) do-5_2_route

# HOLD AND SETUP ECO
# The routed top's hold and setup misses, read on its extracted parasitics,
# are taken by swapping cells on their paths to another Vt, which leaves
# every wire in place (eco.tcl). One corner a session: the hold paths and
# each cell's hold slack at FF, the hold swaps to RVT at SS, the setup swaps
# to LVT or SLVT at SS, then the check at FF, which takes back setup swaps
# that cost hold there and places the fillers in place of the stock fill
# step.
TOP_ECO = $(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/eco.tcl
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb flow/jaslo_cfr/eco.tcl
	$(TOP_ECO) CORNERS=fast ECO_STEP=paths ECO_INPUT=5_2_route.odb RUN_LOG_NAME_STEM=5_3_eco_paths
	$(TOP_ECO) CORNERS=slow ECO_STEP=swap ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco.odb RUN_LOG_NAME_STEM=5_3_eco_swap
	$(TOP_ECO) CORNERS=slow ECO_STEP=setup ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_3_eco_setup.odb \
	    RUN_LOG_NAME_STEM=5_3_eco_setup
	$(TOP_ECO) CORNERS=fast ECO_STEP=fill ECO_INPUT=5_3_eco_setup.odb ECO_OUTPUT=5_3_fillcell.odb \
	    RUN_LOG_NAME_STEM=5_3_eco_fill
	$(TOP_BACKEND) do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
# The stock finish is split to give the partitions' master its M5 obstruction
# back ahead of the final report (partition_master.tcl), since sign-off
# compares it with the abstract itself. 6_final.odb, .v, .sdc and .spef then
# come from the final report, and the GDS is streamed from 6_final.def with the
# partitions' own GDS.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/jaslo_cfr/final_report.tcl \
    flow/jaslo_cfr/partition_master.tcl
	$(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/jaslo_cfr/partition_master.tcl RUN_LOG_NAME_STEM=6_1_master \
	    ABSTRACT_LAYER=$(TOP_ABSTRACT_LAYER)
	$(TOP_BACKEND) do-6_report elapsed

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_BACKEND) do-gds

$(TOP_REPORTS)/final_summary_slow.txt: $(TOP_RESULTS)/6_final.odb $(TOP_SUMMARY_TCL)
	$(call TOP_SUMMARY,final,$<,REPORT_SPEF=$(TOP_RESULTS)/6_final.spef)

# PICTURE
# A small PNG of a database for the run records: make picture-jaslo_cfr
# PICTURE_STAGE=3_place (or 6_final).
PICTURE_STAGE ?= 3_place
.PHONY: picture-jaslo_cfr
picture-jaslo_cfr:
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(TOP_WORK)/$(PICTURE_STAGE).png \
	    openroad -exit -no_init flow/jaslo_cfr/picture.tcl

# CELL DENSITY
# The densest 10 um squares of a database and the units that fill them, to
# find where detailed routing will crowd: make density-jaslo_cfr
# DENSITY_STAGE=5_1_grt.
DENSITY_STAGE ?= 3_place
.PHONY: density-jaslo_cfr
density-jaslo_cfr:
	test -s $(TOP_RESULTS)/$(DENSITY_STAGE).odb
	DENSITY_ODB=$(TOP_RESULTS)/$(DENSITY_STAGE).odb openroad -exit -no_init -threads 1 flow/jaslo_cfr/density.tcl \
	    > $(TOP_REPORTS)/density_$(DENSITY_STAGE).txt
	cat $(TOP_REPORTS)/density_$(DENSITY_STAGE).txt

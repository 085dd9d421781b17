# HAND-OFF VIEWS
# make handoff writes the views of both levels into build/handoff from their
# final databases and reads every one back. It names the databases as files,
# not as targets, so that it never starts a flow stage, and it stops when one
# is missing.
HANDOFF_DIR := $(abspath $(BUILD)/handoff)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/check
HANDOFF_JOBS ?= 3
HANDOFF_LEVELS := cfr_subcarrier jaslo_cfr
HANDOFF_INPUTS := $(foreach file,6_final.odb 6_final.gds 6_final.spef 6_final.v,\
    $(SUBCARRIER_RESULTS)/$(file) $(TOP_RESULTS)/$(file))

.PHONY: handoff handoff-views handoff-check
handoff:
	@for input in $(HANDOFF_INPUTS); do test -s $$input || { echo "FAIL  missing $$input"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-check

# SESSIONS
# Each view is written by ORFS's run target on one thread, with the level's
# final settings and its own work folder, so that the flow's logs stay as
# they are. The top reads the partition's hand-off models.
HANDOFF_SUBCARRIER_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SUBCARRIER_FINISH_CONFIG) \
    WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 DONT_USE_CELLS='$(SUBCARRIER_DONT_USE)' \
    VIEW_ODB=$(SUBCARRIER_RESULTS)/6_final.odb VIEW_SPEF=$(SUBCARRIER_RESULTS)/6_final.spef run

# The fast corner reads renamed SRAM views, as the top's flow does, from
# copies of its own.
HANDOFF_LIB_COPIES := $(HANDOFF_WORK)/lib
HANDOFF_FAST_LIBS := $(HANDOFF_LIB_COPIES)/fakeram7_128x64_fast.lib $(HANDOFF_LIB_COPIES)/fakeregfile_128x64_fast.lib

$(HANDOFF_LIB_COPIES)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

HANDOFF_TOP_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) \
    WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_LIB_COPIES=$(HANDOFF_LIB_COPIES) \
    PARTITION_LEF=$(HANDOFF_DIR)/cfr_subcarrier.lef PARTITION_TOP_LEF=$(HANDOFF_DIR)/cfr_subcarrier.lef \
    PARTITION_SLOW_LIB=$(HANDOFF_DIR)/cfr_subcarrier_ss.lib \
    PARTITION_FAST_LIB=$(HANDOFF_DIR)/cfr_subcarrier_ff.lib \
    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef run

HANDOFF_TYP_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# TIMING MODELS AND ABSTRACTS
# One corner a session, since with several loaded the fast model takes the
# slow corner's delays. The slow session also writes the abstract.
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_tt := typ
HANDOFF_CORNER_ff := fast
HANDOFF_VIEW_TCL := flow/lib/handoff_views.tcl

$(HANDOFF_DIR)/cfr_subcarrier_%.lib: $(HANDOFF_VIEW_TCL)
	$(HANDOFF_SUBCARRIER_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_VIEW_TCL) RUN_LOG_NAME_STEM=views_$* \
	    CORNERS=$(HANDOFF_CORNER_$*) VIEW_DIR=$(HANDOFF_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0) \
	    HANDOFF_TYP_EXTRA_LIBS= > $(HANDOFF_WORK)/cfr_subcarrier_views_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/cfr_subcarrier_views_$*.log; exit 1; }

$(HANDOFF_DIR)/cfr_subcarrier.lef: $(HANDOFF_DIR)/cfr_subcarrier_ss.lib

# The top's model leaves out the forwarded clocks and the FEC and MAC budgets
# that count from them. The model writer gives a forwarded clock port arcs
# related to itself, and it models no path of a clock defined inside the
# block, so those ports carry no arcs either way.
$(HANDOFF_DIR)/jaslo_cfr_%.lib: $(HANDOFF_VIEW_TCL) $(HANDOFF_DIR)/cfr_subcarrier_%.lib $(HANDOFF_DIR)/cfr_subcarrier.lef \
    $(HANDOFF_FAST_LIBS)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_VIEW_TCL) RUN_LOG_NAME_STEM=views_$* \
	    CORNERS=$(HANDOFF_CORNER_$*) VIEW_DIR=$(HANDOFF_DIR) VIEW_LEF=$(if $(filter ss,$*),1,0) \
	    HANDOFF_MODEL_LEAVE_OUT='fec_|mac_' \
	    HANDOFF_TYP_EXTRA_LIBS='$(HANDOFF_TYP_SRAM_LIBS) $(HANDOFF_DIR)/cfr_subcarrier_tt.lib' \
	    > $(HANDOFF_WORK)/jaslo_cfr_views_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/jaslo_cfr_views_$*.log; exit 1; }

$(HANDOFF_DIR)/jaslo_cfr.lef: $(HANDOFF_DIR)/jaslo_cfr_ss.lib

# CONSTRAINTS
# The SDC of each mode with every budget in plain SDC, from a session with
# both corners and the routed parasitics (flow/lib/handoff_sdc.tcl).
HANDOFF_SDC_TCL := flow/lib/handoff_sdc.tcl

$(HANDOFF_DIR)/cfr_subcarrier.%.sdc: constraints/cfr_subcarrier.%.sdc $(HANDOFF_SDC_TCL)
	$(HANDOFF_SUBCARRIER_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_SDC_TCL) RUN_LOG_NAME_STEM=sdc_$* \
	    CORNERS='slow fast' HANDOFF_SOURCE_SDC=$(CURDIR)/$< HANDOFF_SDC=$@ HANDOFF_MODE=$* HANDOFF_EQUALIZER=0 \
	    > $(HANDOFF_WORK)/cfr_subcarrier_sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/cfr_subcarrier_sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/jaslo_cfr.%.sdc: constraints/jaslo_cfr.%.sdc $(HANDOFF_SDC_TCL) $(HANDOFF_DIR)/cfr_subcarrier_ss.lib \
    $(HANDOFF_DIR)/cfr_subcarrier_ff.lib $(HANDOFF_DIR)/cfr_subcarrier.lef $(HANDOFF_FAST_LIBS)
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/$(HANDOFF_SDC_TCL) RUN_LOG_NAME_STEM=sdc_$* \
	    CORNERS='slow fast' HANDOFF_SOURCE_SDC=$(CURDIR)/$< HANDOFF_SDC=$@ HANDOFF_MODE=$* HANDOFF_EQUALIZER=1 \
	    > $(HANDOFF_WORK)/jaslo_cfr_sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/jaslo_cfr_sdc_$*.log; exit 1; }

# LAYOUT, NETLIST AND PARASITICS
# The final GDS, the top's with the partitions' layout merged in, and the final
# netlist. The kit has one set of extraction rules, so the SPEF of every
# corner is the one extraction of the final report.
$(HANDOFF_DIR)/cfr_subcarrier.gds $(HANDOFF_DIR)/cfr_subcarrier.v: $(HANDOFF_DIR)/cfr_subcarrier.%:
	cp $(SUBCARRIER_RESULTS)/6_final.$* $@

$(HANDOFF_DIR)/jaslo_cfr.gds $(HANDOFF_DIR)/jaslo_cfr.v: $(HANDOFF_DIR)/jaslo_cfr.%:
	cp $(TOP_RESULTS)/6_final.$* $@

$(addprefix $(HANDOFF_DIR)/cfr_subcarrier_,ss.spef tt.spef ff.spef):
	cp $(SUBCARRIER_RESULTS)/6_final.spef $@

$(addprefix $(HANDOFF_DIR)/jaslo_cfr_,ss.spef tt.spef ff.spef):
	cp $(TOP_RESULTS)/6_final.spef $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
    $(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v .func.sdc .shift.sdc _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef))

handoff-views: $(HANDOFF_VIEWS)

# READ-BACK
# GDS and LEF in KLayout, with every pin on the edge and layer of the
# floorplan note, and the netlist, models, parasitics and SDC in OpenSTA, one
# session for each level and mode. A warning from anything but the kit's own
# Liberty fails the session, as does a missing or unreadable file.
HANDOFF_READ_TCL := flow/lib/handoff_read.tcl
HANDOFF_CELL_LIBS_cfr_subcarrier = $(STA_LIBS_ss)
HANDOFF_CELL_LIBS_jaslo_cfr = $(STA_LIBS_ss) $(HANDOFF_DIR)/cfr_subcarrier_ss.lib
HANDOFF_KIT_WARNING = ^Warning [0-9]+: $(STA_LIB_DIR)/asap7sc7p5t_
HANDOFF_LAYOUT_READS := $(foreach level,$(HANDOFF_LEVELS),handoff-read-$(level)-layout)
HANDOFF_TIMING_READS := $(foreach level,$(HANDOFF_LEVELS),handoff-read-$(level)-func handoff-read-$(level)-shift)

.PHONY: $(HANDOFF_LAYOUT_READS) $(HANDOFF_TIMING_READS)
handoff-check: $(HANDOFF_LAYOUT_READS) $(HANDOFF_TIMING_READS)
	@echo "PASS  hand-off views in $(HANDOFF_DIR)"

$(HANDOFF_LAYOUT_READS): handoff-read-%-layout:
	$(PYTHON_EXE) flow/lib/handoff_layout.py $* $(HANDOFF_DIR)/$*.gds $(HANDOFF_DIR)/$*.lef \
	    > $(HANDOFF_CHECKS)/$*-layout.log 2>&1; status=$$?; cat $(HANDOFF_CHECKS)/$*-layout.log; exit $$status

$(HANDOFF_TIMING_READS): handoff-read-%:
	@level=$(firstword $(subst -, ,$*)); mode=$(lastword $(subst -, ,$*)); log=$(HANDOFF_CHECKS)/$*.log; \
	HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_CELL_LIBS="$(HANDOFF_CELL_LIBS_$(firstword $(subst -, ,$*)))" \
	    sta -no_init -no_splash -exit -threads 1 $(HANDOFF_READ_TCL) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $$log; \
	test $$status -eq 0 || { echo "FAIL  $$level $$mode, log $$log"; exit 1; }; \
	if grep -E '^(Warning|Error)' $$log | grep -Ev '$(HANDOFF_KIT_WARNING)'; then \
	    echo "FAIL  $$level $$mode: warnings or errors in $$log"; exit 1; fi; \
	tail -n 1 $$log | grep -q '^PASS' || { echo "FAIL  $$level $$mode: no verdict in $$log"; exit 1; }

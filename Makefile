SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp
SIGNOFF ?= signoff
BUILD := build

LEVELS := cfr_subcarrier jaslo_cfr

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make check      the landing checks that CI runs"
	@echo "make model      Murphi models of the context protocol (outside CI)"
	@echo "make signoff    every level to GDS, the sign-off command on each, the own checks"

# FUNCTION
# Each level has its own out folder, since a run empties it.
.PHONY: check-function
check-function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out $(BUILD)/signoff/$*.function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 5

# TOP EARLY SIGN-OFF ON ITS NETLIST
# The top's placement takes about 20 minutes, so CI holds the top's constraints
# to the limits on its synthesized netlist, with the partitions timed by their views.
.PHONY: early-jaslo_cfr-netlist
early-jaslo_cfr-netlist: synth-jaslo_cfr abstract-cfr_subcarrier
	$(SIGNOFF) run signoff/jaslo_cfr.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/jaslo_cfr.early-netlist \
	    -D partition_views=$(BUILD)/flow/cfr_subcarrier/results/asap7/cfr_subcarrier/base

# LANDING CHECKS
# Groups side by side, each pinned to cores of its own with a thread for each
# core: the flow (the partition to its views, then the top's synthesis and
# placement with its floorplan check), each level's function checks, and two
# small groups on the last core. The top's Yosys run reads no partition view,
# so it runs beside the partition's flow, and so does the bench with the
# assertions behind the context loads' multicycle paths. The early sign-off runs and the
# partition's floorplan check start as soon as their data stand, beside the
# flow, which is the longest group.
.PHONY: check
check: export SUBCARRIER_VIEW_STAGE = 3_3_place_gp
check:
	scripts/run_checks.sh \
	    "flow:$(CHECK_FLOW_CPUS):SUBCARRIER_CORES=$(CHECK_FLOW_THREADS) TOP_CORES=$(CHECK_FLOW_THREADS) $(CHECK_FLOW)" \
	    "top-function:$(CHECK_TOP_FUNCTION_CPUS):FUNCTION_CORES=$(CHECK_TOP_FUNCTION_THREADS) function-jaslo_cfr" \
	    "partition-function:$(CHECK_PARTITION_FUNCTION_CPUS):FUNCTION_CORES=$(CHECK_PARTITION_FUNCTION_THREADS) function-cfr_subcarrier" \
	    "partition-early:$(CHECK_SIDE_CPUS):early-cfr_subcarrier@globalplace-cfr_subcarrier check-floorplan-cfr_subcarrier" \
	    "top-netlist:$(CHECK_SIDE_CPUS):LOAD_PHASE_CORES=1 yosys-jaslo_cfr load-phase-check early-jaslo_cfr-netlist@synth-jaslo_cfr"

CHECK_FLOW ?= globalplace-cfr_subcarrier abstract-cfr_subcarrier synth-jaslo_cfr@yosys-jaslo_cfr \
    check-floorplan-jaslo_cfr

# Cores of the 15 and threads by group.
CHECK_FLOW_CPUS ?= 0-6
CHECK_FLOW_THREADS ?= 7
CHECK_TOP_FUNCTION_CPUS ?= 7-10
CHECK_TOP_FUNCTION_THREADS ?= 4
CHECK_PARTITION_FUNCTION_CPUS ?= 11-13
CHECK_PARTITION_FUNCTION_THREADS ?= 3
CHECK_SIDE_CPUS ?= 14

# FULL SIGN-OFF
# Both levels from their RTL to GDS, the sign-off command on the partition and
# then on the top, whose check of levels reads the partition's report, and the
# project's own checks on the final data. It takes hours and runs outside CI.
# Make goes on past a failing target, so that one run shows every miss, and
# fails at the end.
SIGNOFF_CORES ?= 6
OWN_CHECKS := four-state load-phase-check scan-check flat-timing clock-check eq-reference slvt-share utilization

.PHONY: signoff signoff-cfr_subcarrier signoff-jaslo_cfr own-checks
signoff:
	$(MAKE) --no-print-directory -k TOP_VIEWS=routed signoff-cfr_subcarrier signoff-jaslo_cfr own-checks

signoff-cfr_subcarrier: final-cfr_subcarrier
	$(SIGNOFF) run signoff/cfr_subcarrier.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/cfr_subcarrier

signoff-jaslo_cfr: final-jaslo_cfr views-cfr_subcarrier signoff-cfr_subcarrier
	$(SIGNOFF) run signoff/jaslo_cfr.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/jaslo_cfr

own-checks: final-cfr_subcarrier final-jaslo_cfr
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

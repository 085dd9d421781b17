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
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

# FUNCTION
# Each level has its own out folder, since a run empties it.
.PHONY: check-function
check-function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out $(BUILD)/signoff/$*.function

FUNCTION_CHECKS ?= lock,design,bench,mutants
FUNCTION_CORES ?= 5

# LANDING CHECKS
# Three groups side by side: each level's function checks, and the partition's
# flow through placement with its early sign-off and floorplan check. The top's
# early sign-off and floorplan check follow the partition, whose abstract they read.
.PHONY: check
check:
	scripts/run_checks.sh \
	    "top-function:function-jaslo_cfr" \
	    "partition-function:function-cfr_subcarrier" \
	    "flow:globalplace-cfr_subcarrier early-cfr_subcarrier check-floorplan-cfr_subcarrier $(CHECK_TOP_FLOW)"

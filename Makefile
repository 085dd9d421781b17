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
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

FUNCTION_CHECKS ?= lock,design,bench

# LOAD PHASE CHECK
# The bench's runs with the assertions of tb/cfr_load_phase_checks.sv bound
# into the arbiter and each partition's burst control. They hold the phase rule
# that the multicycle paths into ctx_load_data rest on. Sign-off's bench takes
# no bind, so the runs are built here, in Verilator as sign-off builds its
# bench, with models of the kit cells that the RTL instantiates. The C++ is
# compiled at -O0, because the root evaluation file is about 30 MB and takes a
# quarter of an hour on one core at -O1.
LOAD_PHASE_WORK := $(abspath $(BUILD)/sim_checks/load_phase)
LOAD_PHASE_CORES ?= 3
LOAD_PHASE_FIELD = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
LOAD_PHASE_SOURCES = tb/cfr_kit_cells.sv $(wildcard rtl/macros/*.sv) $(wildcard rtl/common/*.sv) \
    $(wildcard rtl/partition/*.sv) $(wildcard rtl/top/*.sv) \
    $(call LOAD_PHASE_FIELD," ".join(d["bench"]["files"])) tb/cfr_load_phase_checks.sv

.PHONY: load-phase-check
load-phase-check:
	rm -rf $(LOAD_PHASE_WORK)
	mkdir -p $(LOAD_PHASE_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module $(call LOAD_PHASE_FIELD,d["bench"]["top"]) -j $(LOAD_PHASE_CORES) \
	    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(LOAD_PHASE_WORK)/obj -o bench $(LOAD_PHASE_SOURCES) \
	    > $(LOAD_PHASE_WORK)/build.log 2>&1 || { tail -40 $(LOAD_PHASE_WORK)/build.log; exit 1; }
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(LOAD_PHASE_WORK)/runs.txt
	status=0; \
	while read -r args; do \
	    log=$(LOAD_PHASE_WORK)/run_$$(echo $$args | tr -c 'a-z0-9\n' '_').log; \
	    $(LOAD_PHASE_WORK)/obj/bench $$args +period_ns=$(call LOAD_PHASE_FIELD,d["clocks"][0]["period_ns"]) \
	        > $$log 2>&1 < /dev/null; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "Assertion failed\|BENCH FAIL\|%Error" $$log \
	        && test "$$(grep -c '^LOAD PHASE CHECKED' $$log)" -eq 1 \
	        && test "$$(grep -c '^LOAD CAPTURE CHECKED' $$log)" -eq 8; then \
	        echo "pass $$args: $$(grep '^LOAD PHASE CHECKED' $$log)"; \
	    else \
	        echo "FAIL $$args, see $$log"; grep -m3 "Assertion failed\|BENCH FAIL\|%Error" $$log; status=1; \
	    fi; \
	done < $(LOAD_PHASE_WORK)/runs.txt; \
	test $$status -eq 0
	test "$$(cat $(LOAD_PHASE_WORK)/run_*.log | grep '^LOAD PHASE CHECKED' | awk '{s += $$4} END {print s + 0}')" -gt 0
	@echo "LOAD PHASE PASS"

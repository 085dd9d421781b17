# SIMULATION CHECKS
# Both run in Icarus Verilog, with the kit's own cell models for the few cells
# that the RTL instantiates and for every cell of a netlist.
SIM_WORK := $(abspath $(BUILD)/sim_checks)
SIM_RTL ?= rtl
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON ?= python3

.PHONY: four-state scan-check scan-check-cfr_subcarrier scan-check-jaslo_cfr scan-netlists-placed

# FOUR-STATE RUN
# The top from power-up with every register unknown, no initial value and no
# define that initializes. Fails unless the bench ends with FOUR-STATE PASS.
FOUR_STATE_WORK := $(SIM_WORK)/four_state
FOUR_STATE_CELLS := $(addprefix $(KIT_CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
FOUR_STATE_SOURCES = tb/four_state_tb.sv $(wildcard $(SIM_RTL)/common/*.sv) $(wildcard $(SIM_RTL)/macros/*.sv) \
    $(wildcard $(SIM_RTL)/partition/*.sv) $(wildcard $(SIM_RTL)/top/*.sv) $(FOUR_STATE_CELLS)

# Two power-ups: both resets together, and presetn asserted 30 ns later, so
# that it ends after rst_core_n, at another pclk phase.
FOUR_STATE_RUNS := together late_apb
FOUR_STATE_ARGS_together := +pclk_phase_ns=3.3
FOUR_STATE_ARGS_late_apb := +pclk_phase_ns=7.9 +presetn_lag_ns=30

define four_state_run
	vvp -n $(FOUR_STATE_WORK)/four_state.vvp $(FOUR_STATE_ARGS_$(1)) > $(FOUR_STATE_WORK)/$(1).log 2>&1; \
	    status=$$?; echo "four-state run $(1)"; cat $(FOUR_STATE_WORK)/$(1).log; test $$status -eq 0

endef

four-state:
	mkdir -p $(FOUR_STATE_WORK)
	iverilog -g2012 -o $(FOUR_STATE_WORK)/four_state.vvp -s four_state_tb $(FOUR_STATE_SOURCES) \
	    > $(FOUR_STATE_WORK)/compile.log 2>&1 || { cat $(FOUR_STATE_WORK)/compile.log; exit 1; }
	$(foreach run,$(FOUR_STATE_RUNS),$(call four_state_run,$(run)))
	for run in $(FOUR_STATE_RUNS); do grep -qx "FOUR-STATE PASS" $(FOUR_STATE_WORK)/$$run.log || exit 1; done

# SCAN SHIFT
# Every chain of the final netlists, traced from scan_in through the SI pins to
# scan_out and then shifted in shift mode. The top's run links in the
# partition's netlist for all eight copies.
SCAN_PARTITION_NETLIST ?= $(SUBCARRIER_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_CELLS := $(addprefix $(SIM_WORK)/cells/asap7_,R.v L.v SL.v)

scan-check: scan-check-cfr_subcarrier scan-check-jaslo_cfr

# Run-time copies of the kit's models, one for each Vt. Every flop and latch
# output gets 20 ps of delay, so that no flop behind a deeper zero-delay clock
# tree takes the bit that its neighbour has just shifted.
$(SIM_WORK)/cells/asap7_%.v: $(wildcard $(KIT_CELL_MODELS)/*.v)
	mkdir -p $(@D)
	test -d $(KIT_CELL_MODELS)
	cat $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELL_MODELS)/empty.v \
	    | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' > $@.tmp
	test "$$(grep -c 'buf #0.02' $@.tmp)" -eq 23
	mv $@.tmp $@

# Each level: trace and write the bench, compile, shift, and read the verdict.
define scan_run
	rm -rf $(SIM_WORK)/scan_$(1)
	$(PYTHON) scripts/scan_chains.py --top $(1) --out $(SIM_WORK)/scan_$(1) $(2)
	iverilog -g2012 -o $(SIM_WORK)/scan_$(1)/scan.vvp -s scan_shift_tb $(SIM_WORK)/scan_$(1)/scan_shift_tb.sv \
	    $(SCAN_CELLS) $(2) $(3) > $(SIM_WORK)/scan_$(1)/compile.log 2>&1 \
	    || { cat $(SIM_WORK)/scan_$(1)/compile.log; exit 1; }
	vvp -n $(SIM_WORK)/scan_$(1)/scan.vvp > $(SIM_WORK)/scan_$(1)/run.log 2>&1; \
	    status=$$?; cat $(SIM_WORK)/scan_$(1)/run.log; test $$status -eq 0
	grep -q "^SCAN PASS" $(SIM_WORK)/scan_$(1)/run.log
endef

scan-check-cfr_subcarrier: $(SCAN_CELLS)
	$(call scan_run,cfr_subcarrier,$(SCAN_PARTITION_NETLIST),)

scan-check-jaslo_cfr: $(SCAN_CELLS)
	$(call scan_run,jaslo_cfr,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(wildcard rtl/macros/*.sv))

# Netlists of the placed databases, for a run before the final ones exist:
#   make scan-check SCAN_PARTITION_NETLIST=build/sim_checks/placed/cfr_subcarrier.v \
#       SCAN_TOP_NETLIST=build/sim_checks/placed/jaslo_cfr.v
scan-netlists-placed:
	mkdir -p $(SIM_WORK)/placed
	echo 'read_db $$::env(ODB); write_verilog $$::env(NETLIST)' > $(SIM_WORK)/placed/write.tcl
	ODB=$(SUBCARRIER_RESULTS)/3_place.odb NETLIST=$(SIM_WORK)/placed/cfr_subcarrier.v \
	    openroad -threads 2 -exit -no_init $(SIM_WORK)/placed/write.tcl
	ODB=$(TOP_RESULTS)/3_place.odb NETLIST=$(SIM_WORK)/placed/jaslo_cfr.v \
	    openroad -threads 2 -exit -no_init $(SIM_WORK)/placed/write.tcl

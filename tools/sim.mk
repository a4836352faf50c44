# ------------------------------------------------------------------
# sim.mk
# Poppy runs of the scan shift and reset benches
# ------------------------------------------------------------------

# The rules for the netlist, the cell models and the chain table are
# in flow/tests.mk. Every run is four-state from X, with no random
# start state, and without the cells' timing.
POPPY      ?= poppy
SIM_THREADS ?= 2

SIM_LIBRARIES = $(foreach model,$(CELL_MODELS) sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv \
                    sim/fakeregfile_128x64.sv,-v $(model))
SIM_OPTIONS   = -nospecify --threads $(SIM_THREADS) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter))

SHIFT_BENCH    ?= tests/scan/scan_shift_tb.sv
RESET_BENCH    ?= tests/reset/reset_tb.sv
SCAN_SHIFT_DIR = $(CHECK_DIR)/scan_shift
RESET_SIM_DIR  = $(CHECK_DIR)/reset_sim

# $(1) bench and netlist, $(2) top, $(3) log, $(4) plusargs. The run
# passes only with exit 0 and a PASS line last.
define sim_run
	mkdir -p $(dir $(3))
	$(POPPY) sim $(1) $(SIM_LIBRARIES) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1; \
	    status=$$?; grep -vE "^ +Time: " $(3); \
	    tail -1 $(3) | grep -qE "^PASS " || { tail -1 $(3) | grep -qE "^(PASS|FAIL) " || echo "FAIL simulation: no verdict in $(3)"; status=1; }; \
	    exit $$status
endef

# The same for a faulty netlist, with $(5) the case name: the run
# must end in FAIL.
define sim_run_bad
	mkdir -p $(dir $(3))
	$(POPPY) sim $(1) $(SIM_LIBRARIES) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1; \
	    status=$$?; tail -1 $(3); \
	    if [ $$status -eq 0 ] || ! tail -1 $(3) | grep -qE "^FAIL "; then \
	        echo "$(5): the bench passed a faulty netlist"; exit 1; \
	    fi; \
	    echo "$(5): the bench failed on the laid-in fault, as it must"
endef

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

scan-shift: scan-check final-netlist $(CELL_MODELS)
	$(call sim_run,$(SHIFT_BENCH) $(SIM_NETLIST),scan_shift_tb,$(SCAN_SHIFT_DIR)/run.log,+chains=$(CHAIN_TABLE))

# Each fault goes into a netlist of its own, checked against the chain
# table of the intact layout.
define scan_shift_fault
	$(call write_final_netlist,tests/cases/scan_shift_bad/$(1).tcl,$(SCAN_SHIFT_DIR)/bad_$(1).v)
	$(call sim_run_bad,$(SHIFT_BENCH) $(SCAN_SHIFT_DIR)/bad_$(1).v,scan_shift_tb,$(SCAN_SHIFT_DIR)/bad_$(1).log,+chains=$(CHAIN_TABLE),scan_shift_bad/$(1))
endef

scan-shift-bad: scan-check $(CELL_MODELS)
	$(call scan_shift_fault,break)
	$(call scan_shift_fault,length)
	$(call scan_shift_fault,invert)

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

reset-sim: final-netlist $(CELL_MODELS)
	$(call sim_run,$(RESET_BENCH) $(SIM_NETLIST),reset_tb,$(RESET_SIM_DIR)/run.log,)

# A request register left without reset, and both resets held for two
# reg_clk cycles, half the specification's minimum
reset-sim-bad: final-netlist $(CELL_MODELS)
	$(call write_final_netlist,tests/cases/reset_bad/edits.tcl,$(RESET_SIM_DIR)/bad_register.v)
	$(call sim_run_bad,$(RESET_BENCH) $(RESET_SIM_DIR)/bad_register.v,reset_tb,$(RESET_SIM_DIR)/bad_register.log,,reset_bad/register)
	$(call sim_run_bad,$(RESET_BENCH) $(SIM_NETLIST),reset_tb,$(RESET_SIM_DIR)/bad_short.log,+reset_ns=10,reset_bad/short)

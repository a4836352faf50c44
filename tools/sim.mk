# ------------------------------------------------------------------
# sim.mk
# Poppy runs of the netlist and RTL benches
# ------------------------------------------------------------------

# The rules for the netlist, the cell models and the chain table are
# in flow/tests.mk. Every netlist run is four-state from X, with no
# random start state, and without the cells' timing.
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

# ------------------------------------------------------------------
# RTL benches
# ------------------------------------------------------------------

# Every register starts at 0, since the RTL's assertions are not held
# off in the first core cycles, while the resets still come through
# the synchronizers from X.
RTL_SIM_OPTIONS = --threads $(SIM_THREADS) --x-initial 0

# $(1) bench and sources, $(2) top, $(3) log, $(4) plusargs, with the
# RTL's assertions on. The run passes only with exit 0 and a PASS line
# last.
define rtl_sim_run
	mkdir -p $(dir $(3))
	$(POPPY) sim $(1) --top $(2) $(RTL_SIM_OPTIONS) $(4) > $(3) 2>&1; \
	    status=$$?; grep -vE "^ +Time: " $(3); \
	    tail -1 $(3) | grep -qE "^PASS " || { tail -1 $(3) | grep -qE "^(PASS|FAIL) " || echo "FAIL simulation: no verdict in $(3)"; status=1; }; \
	    exit $$status
endef

# Faulty RTL, with $(3) the log name without its suffix, $(5) the case
# name and $(6) the RTL assertion that the fault trips. The assertion
# must fail in a run with assertions on, so that the fault is known to
# be in the sources. The run that counts has them dropped, reports no
# assertion, and must end in FAIL from the bench's own checks.
define rtl_sim_run_bad
	mkdir -p $(dir $(3))
	$(POPPY) sim $(1) --top $(2) $(RTL_SIM_OPTIONS) $(4) > $(3)_assertions.log 2>&1; \
	    grep -A1 "\[ProcAssertFail\]" $(3)_assertions.log | grep -E "Scope: .*\.$(6)$$" | head -1 | grep . \
	    || { echo "$(5): $(6) did not fail with assertions on"; exit 1; }
	$(POPPY) sim $(1) --top $(2) $(RTL_SIM_OPTIONS) --no-assert $(4) > $(3).log 2>&1; \
	    status=$$?; grep -vE "^ +Time: " $(3).log; \
	    echo "$(5): $$(grep -c "\[ProcAssertFail\]" $(3).log) assertion reports with assertions off, $$(grep -c "\[ProcAssertFail\]" $(3)_assertions.log) with them on"; \
	    if grep -q "\[ProcAssertFail\]" $(3).log; then \
	        echo "$(5): an RTL assertion ran with assertions off"; exit 1; \
	    fi; \
	    if [ $$status -eq 0 ] || ! tail -1 $(3).log | grep -qE "^FAIL "; then \
	        echo "$(5): the bench passed the faulty RTL with its assertions off"; exit 1; \
	    fi; \
	    echo "$(5): the bench failed on the faulty RTL with its assertions off, as it must"
endef

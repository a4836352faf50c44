# ------------------------------------------------------------------
# store_index.mk
# Store index assertions shown failing on a laid-in fault
# ------------------------------------------------------------------

# The release 1.1 sources are patched in a folder of their own, the
# fault goes on top, and one bench run is built as the sign-off bench
# builds it. The target passes only when that run stops on one of the
# store index assertions before any other error.
STORE_INDEX_DIR   = $(ECO_BUILD)/store_index_bad
STORE_INDEX_SRC   = $(STORE_INDEX_DIR)/src
STORE_INDEX_FAULT = tests/cases/store_index_bad.patch
STORE_INDEX_RUN   = +test=workload
STORE_INDEX_NAMES = a_tail_store_index|a_route_store_index

STORE_INDEX_MODELS = $(STORE_INDEX_SRC)/sim/fakeram7_256x32.sv $(STORE_INDEX_SRC)/sim/fakeregfile_128x64.sv \
                     $(STORE_INDEX_SRC)/sim/ICGx1_ASAP7_75t_R.sv

# RTL list and core clock period of the level's design description
STORE_INDEX_READ = python3 -c "import json, sys; d = json.load(open('$(ECO_DESIGN)')); print($(1))"

# Compile time matters more than speed for a run that stops early.
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                  --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: store-index-bad

store-index-bad:
	rm -rf $(STORE_INDEX_DIR)
	mkdir -p $(STORE_INDEX_SRC)
	cp -r $(ECO_COPIED) $(STORE_INDEX_SRC)/
	for patch in $(sort $(wildcard eco/*.patch)) $(STORE_INDEX_FAULT); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(STORE_INDEX_SRC) < $$patch || exit 1; \
	done

	rtl=$$($(call STORE_INDEX_READ,' '.join('$(STORE_INDEX_SRC)/' + f[f.index('/src/') + 5:] for f in d['files']))) || exit 1; \
	$(VERILATOR_BENCH) --Mdir $(STORE_INDEX_DIR)/obj --top-module palmas_rtr_tb -o bench \
	    $(STORE_INDEX_MODELS) $$rtl $(STORE_INDEX_SRC)/tb/palmas_rtr_tb.sv > $(STORE_INDEX_DIR)/build.log 2>&1 \
	    || { tail -20 $(STORE_INDEX_DIR)/build.log; exit 1; }

	period=$$($(call STORE_INDEX_READ,d['clocks'][0]['period_ns'])) || exit 1; \
	$(STORE_INDEX_DIR)/obj/bench +verilator+seed+1 $(STORE_INDEX_RUN) +period_ns=$$period > $(STORE_INDEX_DIR)/run.log 2>&1; \
	status=$$?; \
	first=$$(grep -m1 -E "%Error|^ERROR|BENCH FAIL" $(STORE_INDEX_DIR)/run.log); \
	echo "first error: $$first"; \
	if [ $$status -eq 0 ] || grep -q "^BENCH PASS" $(STORE_INDEX_DIR)/run.log \
	    || ! echo "$$first" | grep -qE "Assertion failed in .*\.($(STORE_INDEX_NAMES))"; then \
	    echo "store_index_bad: the run did not stop on a store index assertion (exit $$status), see $(STORE_INDEX_DIR)/run.log"; \
	    exit 1; \
	fi; \
	echo "store_index_bad: the run stopped on a store index assertion, as it must"

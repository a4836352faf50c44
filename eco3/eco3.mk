# ------------------------------------------------------------------
# eco3.mk
# Repaired route compute: sources and flow runs of both levels
# ------------------------------------------------------------------

# palmas_rtr_eco3 is release 1.1's function with the repair, and
# palmas_rtr_vc2_eco1 release 1.2's. Each is a new layout of its
# patched sources with the flow of release 1.0 or of the derivative,
# not a change to a released layout.
ECO3_BUILD  = build/eco3
ECO3_SRC    = $(ECO3_BUILD)/src
ECO3_DESIGN = eco3/palmas_rtr_eco3.json
ECO3_CONFIG = signoff/palmas_rtr_eco3.toml
ECO3_TOP    = palmas_rtr

VC2E_BUILD  = build/vc2_eco1
VC2E_SRC    = $(VC2E_BUILD)/src
VC2E_DESIGN = eco3/palmas_rtr_vc2_eco1.json
VC2E_CONFIG = signoff/palmas_rtr_vc2_eco1.toml
VC2E_TOP    = palmas_rtr_vc2

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Release 1.0's sources and benches are copied and the patches applied
# in this order, each with patch -p1 from the copy's root: release
# 1.1's, the derivative's for two VCs, the repair, the top's wiring of
# the repair for the level's top module, and the bench's runs.
# The copies are made by eco3-copy and vc2-eco1-copy, since
# eco3-sources writes the level's feed points as sources does.
ECO3_REPAIR     = eco3/01_route_config.patch
ECO3_BENCH      = eco3/03_testbench.patch
ECO3_PATCHES    = $(ECO_PATCHES) $(ECO3_REPAIR) eco3/02_top.patch $(ECO3_BENCH)
VC2E_PATCHES    = $(ECO_PATCHES) $(VC2_PATCHES) $(ECO3_REPAIR) eco3/vc2/02_top.patch \
                  $(firstword $(wildcard eco3/vc2/03_testbench.patch) $(ECO3_BENCH))
ECO3_COPIED     = rtl tb model sim
ECO3_BENCHES    = tests/scan tests/reset
ECO3_BASE_FILES = $(wildcard rtl/*.sv tb/*.sv model/*.py sim/*.sv tests/scan/*.sv tests/reset/*.sv)

# $(1) copy, $(2) patches
define eco3_apply
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r $(ECO3_COPIED) $(1)/
	cp -r $(ECO3_BENCHES) $(1)/tests/
	for patch in $(2); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(1) < $$patch || exit 1; \
	done
	touch $(1)/applied
endef

$(ECO3_SRC)/applied: $(ECO3_PATCHES) $(ECO3_BASE_FILES)
	$(call eco3_apply,$(ECO3_SRC),$(ECO3_PATCHES))

$(VC2E_SRC)/applied: $(VC2E_PATCHES) $(ECO3_BASE_FILES)
	$(call eco3_apply,$(VC2E_SRC),$(VC2E_PATCHES))

eco3-copy: $(ECO3_SRC)/applied
vc2-eco1-copy: $(VC2E_SRC)/applied

.PHONY: eco3-copy vc2-eco1-copy

# ------------------------------------------------------------------
# Flow rules on the repaired levels
# ------------------------------------------------------------------

# Every flow, check and hand-off rule of release 1.0 runs on either
# level as make eco3-TARGET or make vc2-eco1-TARGET, with its own build
# folder, design file, settings, views and feed points. Their timing
# models cover the shift mode as well, as release 1.3's do.
ECO3_VARS = FLOW_BUILD=$(ECO3_BUILD)/flow \
            DESIGN_JSON=$(ECO3_DESIGN) \
            DESIGN_TOP=$(ECO3_TOP) \
            FLOW_CONFIG=eco3/config.mk \
            HANDOFF_DIR=$(ECO3_BUILD)/handoff \
            SOURCES_FILE=signoff/palmas_rtr_eco3.sources.toml \
            SIGNOFF_CONFIG=$(ECO3_CONFIG) \
            HANDOFF_MODEL_MODES="func shift" \
            CI_OUT=$(CI_OUT)/eco3 \
            SCAN_RTL=$(ECO3_SRC)/rtl \
            SHIFT_BENCH=$(ECO3_SRC)/tests/scan/scan_shift_tb.sv \
            RESET_BENCH=$(ECO3_SRC)/tests/reset/reset_tb.sv
ECO3_MAKE = $(MAKE) --no-print-directory $(ECO3_VARS)

VC2E_VARS = FLOW_BUILD=$(VC2E_BUILD)/flow \
            DESIGN_JSON=$(VC2E_DESIGN) \
            DESIGN_TOP=$(VC2E_TOP) \
            FLOW_CONFIG_BASE=vc2/config.mk \
            FLOW_CONFIG=eco3/vc2_config.mk \
            HANDOFF_DIR=$(VC2E_BUILD)/handoff \
            SOURCES_FILE=signoff/palmas_rtr_vc2_eco1.sources.toml \
            SIGNOFF_CONFIG=$(VC2E_CONFIG) \
            HANDOFF_MODEL_MODES="func shift" \
            CI_OUT=$(CI_OUT)/vc2_eco1 \
            SCAN_RTL=$(VC2E_SRC)/rtl \
            SHIFT_BENCH=$(VC2E_SRC)/tests/scan/scan_shift_tb.sv \
            RESET_BENCH=$(VC2E_SRC)/tests/reset/reset_tb.sv
VC2E_MAKE = $(MAKE) --no-print-directory $(VC2E_VARS)

eco3-%: $(ECO3_SRC)/applied
	$(ECO3_MAKE) $*

# The stem is shorter than that of vc2-%, so make takes this rule.
vc2-eco1-%: $(VC2E_SRC)/applied
	$(VC2E_MAKE) $*

# ------------------------------------------------------------------
# Hand-off views and project checks
# ------------------------------------------------------------------

eco3-views: eco3-handoff-views
	mkdir -p views/eco3
	cp $(ECO3_BUILD)/handoff/$(ECO3_TOP).lef $(ECO3_BUILD)/handoff/$(ECO3_TOP)_*.lib views/eco3/

vc2-eco1-views: vc2-eco1-handoff-views
	mkdir -p views/vc2_eco1
	cp $(VC2E_BUILD)/handoff/$(VC2E_TOP).lef $(VC2E_BUILD)/handoff/$(VC2E_TOP)_*.lib views/vc2_eco1/

eco3-own-checks: $(ECO3_SRC)/applied
	checks/run_own_checks.sh --level eco3 $(ECO3_VARS)

vc2-eco1-own-checks: $(VC2E_SRC)/applied
	checks/run_own_checks.sh --level vc2_eco1 $(VC2E_VARS)

.PHONY: eco3-views vc2-eco1-views eco3-own-checks vc2-eco1-own-checks

# ------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------

# Cells grey and SRAMs green at four pixels a micrometre
eco3-picture: $(ECO3_SRC)/applied
	$(ECO3_MAKE) flow-final
	mkdir -p $(ECO3_BUILD)/flow/reports
	python3 eco/eco_picture.py $(ECO3_BUILD)/flow/final/$(ECO3_TOP).def $(ECO3_BUILD)/flow/platform/asap7_7m/lef - \
	    $(ECO3_BUILD)/flow/reports/eco3_layout.png

vc2-eco1-picture: $(VC2E_SRC)/applied
	$(VC2E_MAKE) flow-final
	mkdir -p $(VC2E_BUILD)/flow/reports
	python3 eco/eco_picture.py $(VC2E_BUILD)/flow/final/$(VC2E_TOP).def $(VC2E_BUILD)/flow/platform/asap7_7m/lef - \
	    $(VC2E_BUILD)/flow/reports/vc2_eco1_layout.png

.PHONY: eco3-picture vc2-eco1-picture

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Each level's chain runs the flow to detailed routing and the checks
# that CI makes on it. Its sign-off runs on a layout wait for the
# other's through a lock, since each needs most of the memory.
ECO3_CI = signoff-function flow-place flow-timing signoff-early flow-final equivalence track-report \
          signoff-layout

eco3-ci: $(ECO3_SRC)/applied
	$(ECO3_MAKE) $(ECO3_CI)
	$(MAKE) --no-print-directory eco3-own-checks

vc2-eco1-ci: $(VC2E_SRC)/applied
	$(VC2E_MAKE) $(ECO3_CI)
	$(MAKE) --no-print-directory vc2-eco1-own-checks

.PHONY: eco3-ci vc2-eco1-ci

# ------------------------------------------------------------------
# Re-patch runs on the sources without the repair
# ------------------------------------------------------------------

# Release 1.1's sources with the repaired level's bench and without the
# repair must fail both re-patch runs, each first on a head whose route
# changed. The bench ends a failed run with BENCH FAIL and exit status
# 0. It expects release 1.1's ID revision here, or every
# run would stop on the ID read first. It is built as the sign-off
# bench builds it.
REPATCH_BAD_DIR  = $(ECO3_BUILD)/repatch_bad
REPATCH_BAD_SRC  = $(REPATCH_BAD_DIR)/src
REPATCH_BAD_RUNS = repatch_head repatch_routes

.PHONY: repatch-bad

repatch-bad:
	rm -rf $(REPATCH_BAD_DIR)
	mkdir -p $(REPATCH_BAD_SRC)
	cp -r $(ECO3_COPIED) $(REPATCH_BAD_SRC)/
	for patch in $(ECO_PATCHES) $(ECO3_BENCH); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(REPATCH_BAD_SRC) < $$patch || exit 1; \
	done
	sed -i "s/ID_REVISION = 4'd2;/ID_REVISION = 4'd1;/" $(REPATCH_BAD_SRC)/tb/palmas_rtr_tb.sv
	test $$(grep -c "ID_REVISION = 4'd1;" $(REPATCH_BAD_SRC)/tb/palmas_rtr_tb.sv) -eq 1

	rtl=$$(python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join('$(REPATCH_BAD_SRC)/' + f[f.index('/src/') + 5:] for f in d['files']))") || exit 1; \
	$(VERILATOR_BENCH) --Mdir $(REPATCH_BAD_DIR)/obj --top-module palmas_rtr_tb -o bench \
	    $(REPATCH_BAD_SRC)/sim/fakeram7_256x32.sv $(REPATCH_BAD_SRC)/sim/fakeregfile_128x64.sv \
	    $(REPATCH_BAD_SRC)/sim/ICGx1_ASAP7_75t_R.sv $$rtl $(REPATCH_BAD_SRC)/tb/palmas_rtr_tb.sv \
	    > $(REPATCH_BAD_DIR)/build.log 2>&1 || { tail -20 $(REPATCH_BAD_DIR)/build.log; exit 1; }

	period=$$(python3 -c "import json; print(json.load(open('$(ECO_DESIGN)'))['clocks'][0]['period_ns'])") || exit 1; \
	for run in $(REPATCH_BAD_RUNS); do \
	    $(REPATCH_BAD_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=$$period > $(REPATCH_BAD_DIR)/$$run.log 2>&1; \
	    status=$$?; \
	    first=$$(grep -m1 -E "%Error|^ERROR|BENCH FAIL" $(REPATCH_BAD_DIR)/$$run.log); \
	    echo "$$run, first error: $$first"; \
	    if grep -q "^BENCH PASS" $(REPATCH_BAD_DIR)/$$run.log || ! grep -q "^BENCH FAIL" $(REPATCH_BAD_DIR)/$$run.log \
	        || ! echo "$$first" | grep -qE "request(ed)? port .*expected port"; then \
	        echo "repatch_bad: $$run did not fail on a changed route (exit $$status), see $(REPATCH_BAD_DIR)/$$run.log"; \
	        exit 1; \
	    fi; \
	done
	@echo "repatch_bad: both re-patch runs failed on a changed route without the repair, as they must"

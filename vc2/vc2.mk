# ------------------------------------------------------------------
# vc2.mk
# Release 1.2 sources and the derivative's runs of the flow rules
# ------------------------------------------------------------------

VC2_BUILD   = build/vc2
VC2_SRC     = $(VC2_BUILD)/src
VC2_PATCHES = $(sort $(wildcard vc2/*.patch))
VC2_DESIGN  = vc2/palmas_rtr_vc2.json
VC2_CONFIG  = signoff/palmas_rtr_vc2.toml
VC2_SOURCES = signoff/palmas_rtr_vc2.sources.toml
VC2_TOP     = palmas_rtr_vc2

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Release 1.0's sources and benches are copied, release 1.1's patches
# applied, and then the derivative's own, each in the order of its
# name with patch -p1 from the copy's root.
VC2_COPIED      = rtl tb model sim
VC2_BENCHES     = tests/scan tests/reset
VC2_SOURCE_DEPS = $(ECO_PATCHES) $(VC2_PATCHES) \
                  $(wildcard rtl/*.sv tb/*.sv model/*.py sim/*.sv tests/scan/*.sv tests/reset/*.sv)

$(VC2_SRC)/applied: $(VC2_SOURCE_DEPS)
	rm -rf $(VC2_SRC)
	mkdir -p $(VC2_SRC)/tests
	cp -r $(VC2_COPIED) $(VC2_SRC)/
	cp -r $(VC2_BENCHES) $(VC2_SRC)/tests/
	for patch in $(ECO_PATCHES) $(VC2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(VC2_SRC) < $$patch || exit 1; \
	done
	touch $@

vc2-sources: $(VC2_SRC)/applied

.PHONY: vc2-sources

# ------------------------------------------------------------------
# Flow rules on the derivative
# ------------------------------------------------------------------

# Every flow, check and hand-off rule of release 1.0 runs on the
# derivative as make vc2-TARGET, with its own build folder, design
# file, settings, views and feed points. Its hand-off and project
# checks extract with the rules that its sign-off configuration names
# (LEVEL_RULES), the seven-layer platform's copy, as every level does.
VC2_VARS = FLOW_BUILD=$(VC2_BUILD)/flow \
           DESIGN_JSON=$(VC2_DESIGN) \
           DESIGN_TOP=$(VC2_TOP) \
           FLOW_CONFIG=vc2/config.mk \
           HANDOFF_DIR=$(VC2_BUILD)/handoff \
           SOURCES_FILE=$(VC2_SOURCES) \
           SIGNOFF_CONFIG=$(VC2_CONFIG) \
           CI_OUT=$(CI_OUT)/vc2 \
           SCAN_RTL=$(VC2_SRC)/rtl \
           SHIFT_BENCH=$(VC2_SRC)/tests/scan/scan_shift_tb.sv \
           RESET_BENCH=$(VC2_SRC)/tests/reset/reset_tb.sv
VC2_MAKE = $(MAKE) --no-print-directory $(VC2_VARS)

vc2-%: $(VC2_SRC)/applied
	$(VC2_MAKE) $*

# ------------------------------------------------------------------
# Hand-off views and project checks
# ------------------------------------------------------------------

vc2-views: vc2-handoff-views
	mkdir -p views/vc2
	cp $(VC2_BUILD)/handoff/$(VC2_TOP).lef $(VC2_BUILD)/handoff/$(VC2_TOP)_*.lib views/vc2/

vc2-own-checks: $(VC2_SRC)/applied
	checks/run_own_checks.sh --level vc2 $(VC2_VARS)

.PHONY: vc2-views vc2-own-checks

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

# Cells grey and SRAMs green at four pixels a micrometre; the README
# shows a copy as runs/vc2_layout.png.
VC2_PICTURE = $(VC2_BUILD)/flow/reports/vc2_layout.png

vc2-picture: $(VC2_SRC)/applied
	$(VC2_MAKE) flow-final
	mkdir -p $(dir $(VC2_PICTURE))
	python3 eco/eco_picture.py $(VC2_BUILD)/flow/final/$(VC2_TOP).def $(VC2_BUILD)/flow/platform/asap7_7m/lef - $(VC2_PICTURE)

.PHONY: vc2-picture

# ------------------------------------------------------------------
# Congestion maps
# ------------------------------------------------------------------

# The derivative's map, that of a trial layout in a build folder of its
# own (VC2_TRIAL), and the derivative beside its macro-gap trials in one
# picture. Each reads what the flow has built and starts no layout run.
VC2_TRIAL   ?= build/vc2_gap3.0
VC2_TRIALS   = build/vc2_gap3.0 build/vc2_gap4.0
VC2_COMPARED = $(VC2_BUILD)/flow/reports/congestion_compared.png

vc2-congestion-picture:
	$(VC2_MAKE) flow-congestion CONGESTION_LABEL="$(VC2_TOP) in $(VC2_BUILD), planned gaps"

vc2-congestion-trial:
	$(VC2_MAKE) FLOW_BUILD=$(VC2_TRIAL)/flow flow-congestion CONGESTION_LABEL="$(VC2_TOP) in $(VC2_TRIAL)"

vc2-congestion-compared: vc2-congestion-picture
	for trial in $(VC2_TRIALS); do \
	    $(MAKE) --no-print-directory vc2-congestion-trial VC2_TRIAL=$$trial || exit 1; \
	done
	$(CONGESTION_DRAW) --picture $(VC2_COMPARED) --report $(VC2_COMPARED:.png=.txt) \
	    --label "$(VC2_TOP) in $(VC2_BUILD), planned gaps" $(foreach trial,$(VC2_TRIALS),--label "$(VC2_TOP) in $(trial)") \
	    $(foreach build,$(VC2_BUILD) $(VC2_TRIALS),$(build)/flow/reports/congestion_map.txt)

.PHONY: vc2-congestion-picture vc2-congestion-trial vc2-congestion-compared

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The derivative's chain runs beside those of releases 1.0 and 1.1
# (.ci/run), at the same thread count. Its sign-off runs on a layout
# wait for the others' through a lock, since each needs most of the
# memory.
VC2_CI = signoff-function flow-place flow-timing signoff-early flow-final equivalence track-report \
         signoff-layout

vc2-ci: $(VC2_SRC)/applied
	$(VC2_MAKE) $(VC2_CI)
	$(MAKE) --no-print-directory vc2-own-checks
	$(MAKE) --no-print-directory layout-digests LAYOUT_LEVELS=palmas_rtr_vc2

.PHONY: vc2-ci

# ------------------------------------------------------------------
# eco2_views.mk
# Release 1.3 hand-off, checks and sign-off parts
# ------------------------------------------------------------------

ECO2_FROZEN = signoff/palmas_rtr_eco2.frozen.toml

# ------------------------------------------------------------------
# Frozen-layout exceptions
# ------------------------------------------------------------------

# The spares are covered by their name pattern, and any cell moved for
# a larger size is named. The committed list must be the one that the
# ECO's change report gives.
ECO2_FROZEN_LIST = python3 eco/frozen_list.py --level palmas_rtr_eco2 --base 1.1 --start $(ECO_FINAL_DEF) \
                       --keep ports,pins,pin_order,outline,placement,clock_tree,logic \
                       --spares 'spare_*' --target eco2-frozen

eco2-frozen: eco2-layout
	$(ECO2_FROZEN_LIST) $(ECO2_CHANGES) $(ECO2_FROZEN)

eco2-frozen-check: eco2-layout
	mkdir -p $(ECO2_BUILD)/checks
	$(ECO2_FROZEN_LIST) $(ECO2_CHANGES) $(ECO2_BUILD)/checks/frozen.toml
	diff -q $(ECO2_FROZEN) $(ECO2_BUILD)/checks/frozen.toml || \
	    { echo "FAIL frozen list: $(ECO2_FROZEN) differs from the ECO's changes; run make eco2-frozen"; exit 1; }
	@echo "PASS frozen list: $(ECO2_FROZEN) matches the ECO's changes"

.PHONY: eco2-frozen eco2-frozen-check

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Release 1.0's hand-off rules on the ECO layout, with timing models of
# the shift mode beside the functional ones, and the island list
ECO2_HANDOFF_DIR = $(ECO2_BUILD)/handoff
ECO2_HANDOFF     = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_SOURCE_ODB=$(ECO2_RESULTS)/6_final.odb \
                   HANDOFF_SOURCE_DEF=$(ECO2_FINAL_DEF) HANDOFF_SOURCE_GDS=$(ECO2_FINAL_GDS) \
                   SIGNOFF_CONFIG=$(ECO2_CONFIG) HANDOFF_MODEL_MODES="func shift"
ECO2_CHECKS      = CHECK_DEF=$(ECO2_FINAL_DEF) CHECK_DIR=$(ECO2_BUILD)/checks SIGNOFF_CONFIG=$(ECO2_CONFIG)

eco2-handoff-views: eco2-layout
	$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF)
	$(MAKE) --no-print-directory handoff-island-list $(ECO2_CHECKS) HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

# ISLAND_LIST is the list that make island-list writes for the layout
# that CHECK_DEF names.
handoff-island-list: island-list
	test -s "$(ISLAND_LIST)" || { echo "FAIL hand-off: no island list at '$(ISLAND_LIST)'"; exit 1; }
	cp $(ISLAND_LIST) $(HANDOFF_DIR)/$(DESIGN_TOP)_islands.txt

eco2-views: eco2-handoff-views
	mkdir -p views/eco2
	cp $(ECO2_HANDOFF_DIR)/palmas_rtr.lef $(ECO2_HANDOFF_DIR)/palmas_rtr_*.lib views/eco2/

.PHONY: eco2-handoff-views handoff-island-list eco2-views

# ------------------------------------------------------------------
# Timing models against the routed block
# ------------------------------------------------------------------

# Each mode against its own models, and a shift model with the hold of
# scan_en lowered, which only the shift models time
ECO2_TIMING_MODELS = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) CHECK_DIR=$(ECO2_BUILD)/checks SIGNOFF_CONFIG=$(ECO2_CONFIG) \
                     HANDOFF_MODEL_MODES="func shift" TIMING_MODEL_BAD_MODE=shift TIMING_MODEL_BAD_PIN=scan_en

eco2-timing-model-compare:
	$(MAKE) --no-print-directory timing-model-compare timing-model-compare-bad $(ECO2_TIMING_MODELS)

.PHONY: eco2-timing-model-compare

# ------------------------------------------------------------------
# Project checks and picture
# ------------------------------------------------------------------

eco2-own-checks:
	checks/run_own_checks.sh --level eco2 $(ECO2_CHECKS)

# Spare islands framed in purple, hold buffers in orange and Vt swaps
# in cyan on the final layout
ECO2_PICTURE = $(ECO2_BUILD)/reports/eco2_final.png

eco2-picture: eco2-layout
	mkdir -p $(dir $(ECO2_PICTURE))
	python3 eco/eco_picture.py --spares 'spare_*' $(ECO2_FINAL_DEF) $(PLATFORM_7M)/lef $(ECO2_CHANGES) $(ECO2_PICTURE)

.PHONY: eco2-own-checks eco2-picture

# ------------------------------------------------------------------
# Equivalence and sign-off parts
# ------------------------------------------------------------------

# The final netlist against release 1.1's synthesized netlist and
# patched RTL, whose function the level keeps
eco2-equivalence: eco2-layout
	$(MAKE) --no-print-directory equivalence EQUIV_DB=$(ECO2_RESULTS)/6_final.odb \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO2_BUILD)/equivalence

# The SRAM views are named by their target, since the Makefile sets
# their file names after reading this file.
eco2-signoff-early: eco2-layout sram-views
	$(SIGNOFF_LAYOUT_RUN) $(ECO2_CONFIG) --early $(ECO2_FINAL_DEF) --out $(CI_OUT)/eco2_early

eco2-signoff-layout: eco2-layout sram-views
	$(SIGNOFF_LAYOUT_RUN) $(ECO2_CONFIG) --only frozen,$(LAYOUT_GROUPS) --out $(CI_OUT)/eco2_layout

.PHONY: eco2-equivalence eco2-signoff-early eco2-signoff-layout

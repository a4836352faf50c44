# ------------------------------------------------------------------
# islands.mk
# Spare-island check and list of a layout
# ------------------------------------------------------------------

# The targets read release 1.3's final layout unless a level's settings
# name another with CHECK_DEF and CHECK_DIR on the command line, or
# ISLAND_DEF names any layout. Like the other checks they read the
# layout as it stands and never start a layout run.
ISLAND_LEVEL_BUILD = $(or $(ECO2_BUILD),build/eco2)
ISLAND_LEVEL_DEF   = $(or $(ECO2_FINAL_DEF),$(ISLAND_LEVEL_BUILD)/final/palmas_rtr.def)
ISLAND_DEF        ?= $(if $(filter command line,$(origin CHECK_DEF)),$(CHECK_DEF),$(ISLAND_LEVEL_DEF))
ISLAND_DIR        ?= $(if $(filter command line,$(origin CHECK_DIR)),$(CHECK_DIR),$(ISLAND_LEVEL_BUILD)/checks)/islands

# The island plan is compared only on the layout it was made for.
ISLAND_PLAN  ?= $(if $(filter $(ISLAND_LEVEL_DEF),$(ISLAND_DEF)),$(ISLAND_LEVEL_BUILD)/islands.txt)
ISLAND_BOUND ?= 30

.PHONY: island-check island-check-bad island-list eco2-floorplan-check eco2-floorplan-check-bad

# ------------------------------------------------------------------
# Island check
# ------------------------------------------------------------------

ISLAND_CHECK = python3 checks/island_check.py --lef-dir $(PLATFORM_7M)/lef

island-check:
	mkdir -p $(ISLAND_DIR)
	$(ISLAND_CHECK) --bound $(ISLAND_BOUND) $(if $(ISLAND_PLAN),--plan $(ISLAND_PLAN)) \
	    --report $(ISLAND_DIR)/island_report.txt $(ISLAND_DEF)

# The layout with its costliest island removed must fail on distance,
# and the small cases on their own faults.
island-check-bad:
	tests/cases/island_bad/run.sh $(ISLAND_DEF) $(PLATFORM_7M)/lef $(ISLAND_BOUND) $(CURDIR)/$(ISLAND_DIR)/island_bad
	tests/cases/island_faults/run.sh $(PLATFORM_7M)/lef $(CURDIR)/$(ISLAND_DIR)/island_faults

# ------------------------------------------------------------------
# Island list
# ------------------------------------------------------------------

# The fast corner runs first and leaves the latencies of its leaves for
# the slow run, which writes the list. ISLAND_SPEF_DIR, given on the
# command line, names sign-off's parasitics folder (SS.spef, FF.spef);
# without it each run extracts with the level's rules.
ISLAND_LIST     ?= $(ISLAND_DIR)/island_list.txt
ISLAND_SPEF_DIR ?=
ISLAND_THREADS  ?= 4

define island_list_run
	PALMAS_DEF=$(ISLAND_DEF) PALMAS_SDC=$(FUNC_SDC) PALMAS_CORNER=$(1) PALMAS_RULES=$(LEVEL_RULES) \
	PALMAS_SPEF=$(if $(ISLAND_SPEF_DIR),$(ISLAND_SPEF_DIR)/$(1).spef) PALMAS_SPEF_OUT=$(CURDIR)/$(ISLAND_DIR)/spef/$(1).spef \
	PALMAS_LEAF_TABLE=$(ISLAND_DIR)/leaves_FF.txt PALMAS_FAST_LEAVES=$(ISLAND_DIR)/leaves_FF.txt PALMAS_LIST=$(ISLAND_LIST) \
	    $(LAYOUT_TOOL) -threads $(ISLAND_THREADS) checks/island_list.tcl > $(ISLAND_DIR)/list_$(1).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) " $(ISLAND_DIR)/list_$(1).log || { echo "FAIL island list $(1): no verdict"; status=1; }; \
	    exit $$status
endef

island-list:
	mkdir -p $(ISLAND_DIR)
	rm -f $(ISLAND_DIR)/leaves_FF.txt $(ISLAND_LIST)
	$(call island_list_run,FF)
	$(call island_list_run,SS)

# ------------------------------------------------------------------
# Floorplan check of release 1.3
# ------------------------------------------------------------------

# As for release 1.1, the check reads the final layout, and its laid-in
# faults stay on release 1.0's placed design.
eco2-floorplan-check:
	PALMAS_DEF=$(ISLAND_LEVEL_DEF) PALMAS_OUTLINE=$(FLOW_RESULTS)/outline.txt $(FLOORPLAN_CHECK)

eco2-floorplan-check-bad:
	tests/cases/floorplan_bad/run.sh $(PLACED_DEF) $(PLATFORM_7M) \
	    $(FLOW_RESULTS)/outline.txt $(CURDIR)/$(ISLAND_LEVEL_BUILD)/tests

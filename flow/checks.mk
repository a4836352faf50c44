# ------------------------------------------------------------------
# checks.mk
# Track report, layout checks and feed point comparison
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Track usage and layout checks
# ------------------------------------------------------------------

CHECK_DEF    ?= $(FINAL_DEF)
CHECK_DIR     = $(FLOW_BUILD)/checks
TRACK_REPORT  = $(FLOW_REPORTS)/track_usage.txt
LAYOUT_TOOL   = PALMAS_PLATFORM=$(PLATFORM_7M) openroad -exit -no_splash

# The report and the checks read the layout as it stands; they never
# start a layout run of their own.
track-report:
	mkdir -p $(FLOW_REPORTS)
	PALMAS_DEF=$(CHECK_DEF) PALMAS_REPORT=$(TRACK_REPORT) \
	    $(LAYOUT_TOOL) flow/track_usage.tcl > $(FLOW_REPORTS)/track_usage.log 2>&1
	cat $(TRACK_REPORT)

# Every extraction of a level, in its project checks and its hand-off,
# uses the rules that the level's sign-off configuration names, so that
# a check reads the parasitics that sign-off reads; each check prints
# the file it used. A configuration without one file for all corners
# leaves LEVEL_RULES naming no file, and the checks then fail.
LEVEL_RULES = $(CURDIR)/$(or $(shell python3 flow/level_rules.py $(SIGNOFF_CONFIG)),no-rules-in-$(notdir $(SIGNOFF_CONFIG)))

# Insertion delay binds at the slow corner; the others are reported.
# At each corner the check extracts the routed wires with the level's
# rules, as sign-off does, writes them to CLOCK_SPEF_DIR and times the
# tree from that SPEF. CHECK_SPEF_DIR, given on the make command line,
# names a folder of SS.spef, TT.spef and FF.spef (sign-off's own
# parasitics folder, for one) that the check reads instead.
CHECK_SPEF_DIR ?=
CLOCK_RULES     = $(LEVEL_RULES)
CLOCK_SPEF_DIR  = $(CHECK_DIR)/clock_spef
CLOCK_THREADS  ?= 4

clock-check:
	mkdir -p $(CLOCK_SPEF_DIR)
	status=0; for corner in SS TT FF; do \
	    PALMAS_DEF=$(CHECK_DEF) PALMAS_SDC=$(FUNC_SDC) PALMAS_CORNER=$$corner PALMAS_RULES=$(CLOCK_RULES) \
	    PALMAS_SPEF=$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$$corner.spef) \
	    PALMAS_SPEF_OUT=$(CLOCK_SPEF_DIR)/$$corner.spef \
	        $(LAYOUT_TOOL) -threads $(CLOCK_THREADS) checks/clock_insertion_check.tcl \
	        > $(CHECK_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL) " $(CHECK_DIR)/clock_$$corner.log || { echo "FAIL clock insertion $$corner: no verdict"; status=1; }; \
	done; exit $$status

slvt-check:
	mkdir -p $(CHECK_DIR)
	PALMAS_DEF=$(CHECK_DEF) $(LAYOUT_TOOL) checks/slvt_share_check.tcl > $(CHECK_DIR)/slvt.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) " $(CHECK_DIR)/slvt.log || status=1; exit $$status

grid-check:
	mkdir -p $(CHECK_DIR)
	PALMAS_DEF=$(CHECK_DEF) PALMAS_REPORT=$(CHECK_DIR)/track_usage.txt \
	    $(LAYOUT_TOOL) checks/grid_track_check.tcl > $(CHECK_DIR)/grid.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) " $(CHECK_DIR)/grid.log || status=1; exit $$status

layout-checks: clock-check slvt-check grid-check

# Each check on a layout with a laid-in fault; the target fails if a
# check passes one. The clock check meets a delay chain at one register
# and a detour on the wire to one SRAM clock pin, both at the slow corner.
BAD_RUN   = tests/cases/run_check_bad.sh
CLOCK_BAD = PALMAS_SDC=$(FUNC_SDC) PALMAS_CORNER=SS PALMAS_RULES=$(CLOCK_RULES)

layout-checks-bad:
	$(BAD_RUN) tests/cases/clock_insertion_bad checks/clock_insertion_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/clock_insertion_bad $(CLOCK_BAD) \
	    PALMAS_SPEF_OUT=$(CURDIR)/$(CHECK_DIR)/clock_insertion_bad/SS.spef
	$(BAD_RUN) tests/cases/clock_insertion_bad_wire checks/clock_insertion_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/clock_insertion_bad_wire $(CLOCK_BAD) \
	    PALMAS_SPEF_OUT=$(CURDIR)/$(CHECK_DIR)/clock_insertion_bad_wire/SS.spef
	$(BAD_RUN) tests/cases/slvt_share_bad checks/slvt_share_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/slvt_share_bad
	$(BAD_RUN) tests/cases/grid_track_bad checks/grid_track_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/grid_track_bad PALMAS_REPORT=$(CURDIR)/$(CHECK_DIR)/grid_track_bad/track_usage.txt

.PHONY: track-report clock-check slvt-check grid-check layout-checks layout-checks-bad

# ------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------

# The committed feed points must be those of the final layout.
SOURCES_FILE ?= signoff/palmas_rtr.sources.toml

sources-check:
	mkdir -p $(CHECK_DIR)
	python3 flow/bump_sources.py $(CHECK_DEF) $(CHECK_DIR)/sources.toml
	diff -q $(SOURCES_FILE) $(CHECK_DIR)/sources.toml || \
	    { echo "FAIL feed points: $(SOURCES_FILE) differs from the final layout's; run make sources"; exit 1; }
	@echo "PASS feed points: $(SOURCES_FILE) matches the final layout"

sources: $(FINAL_DEF)
	python3 flow/bump_sources.py $(FINAL_DEF) $(SOURCES_FILE)

.PHONY: sources sources-check

# A feed point list with one point moved must fail the comparison.
sources-check-bad:
	mkdir -p $(CHECK_DIR)
	python3 flow/bump_sources.py $(CHECK_DEF) $(CHECK_DIR)/sources_bad.toml
	sed -i '0,/\["M7", /s/\["M7", \([0-9.]*\), /["M7", 1\1, /' $(CHECK_DIR)/sources_bad.toml
	if $(MAKE) --no-print-directory sources-check SOURCES_FILE=$(CHECK_DIR)/sources_bad.toml; then \
	    echo "sources-check passed a moved feed point"; exit 1; fi
	@echo "sources-check failed on a moved feed point, as it must"

.PHONY: sources-check-bad

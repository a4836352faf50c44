# ------------------------------------------------------------------
# flow.mk
# Make rules for synthesis, floorplan, placement and checks
# ------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

# FLOW_BUILD and SYNTH_PARAMETERS (such as VCS=3) may come from the
# command line, so that sizing runs go side by side.
FLOW_BUILD       ?= build/flow
FLOW_THREADS     ?= 8
PLATFORM_7M    = $(CURDIR)/$(FLOW_BUILD)/platform/asap7_7m
PLATFORM_STAMP = $(PLATFORM_7M)/config.mk

RTL_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC       = constraints/palmas_rtr_func.sdc
SYNTH_DIR        = $(FLOW_BUILD)/synth
SYNTH_FIRST_DIR  = $(SYNTH_DIR)/first
SYNTH_FIRST      = $(SYNTH_FIRST_DIR)/palmas_rtr.v
SYNTH_FLOORPLAN  = $(SYNTH_DIR)/floorplan.def
SYNTH_NETLIST    = $(SYNTH_DIR)/palmas_rtr.v
SYNTH_PARAMETERS ?=

FLOW_WORK_FIRST = $(CURDIR)/$(FLOW_BUILD)/orfs_first
FLOW_WORK      = $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/palmas_rtr/base
FLOW_REPORTS   = $(CURDIR)/$(FLOW_BUILD)/reports
PLACED_DEF     = $(FLOW_RESULTS)/3_place.def
PLACED_TIMING  = $(FLOW_REPORTS)/placed_timing.txt
PLACED_PICTURE = $(FLOW_REPORTS)/placed.png

FLOORPLAN_SCRIPTS = flow/config.mk flow/outline.tcl flow/slots.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/place_repair.tcl flow/placed_def.tcl

.PHONY: flow-platform flow-synth flow-floorplan flow-place flow-cts flow-timing flow-picture \
        floorplan-check floorplan-check-bad

# ------------------------------------------------------------------
# Seven-layer platform
# ------------------------------------------------------------------

$(PLATFORM_STAMP): flow/make_platform.tcl
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_7M)

flow-platform: $(PLATFORM_STAMP)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Synthesis runs twice: the first netlist sizes the outline, and its
# floorplan gives the second one its wires.
$(SYNTH_FIRST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(PLATFORM_STAMP)
	$(call tools_synthesize,$(SYNTH_FIRST_DIR))

$(SYNTH_FLOORPLAN): $(SYNTH_FIRST) $(FLOORPLAN_SCRIPTS) flow/floorplan_def.tcl
	$(tools_floorplan_for_synthesis)

$(SYNTH_NETLIST): $(SYNTH_FLOORPLAN)
	$(call tools_synthesize,$(SYNTH_DIR),FLOORPLAN=$(SYNTH_FLOORPLAN))

flow-synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(PLATFORM_STAMP)
	$(tools_flow_synth)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(tools_flow_floorplan)

$(PLACED_DEF): $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(tools_flow_place)
	test -s $@

$(FLOW_RESULTS)/4_cts.odb: $(PLACED_DEF) flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl
	$(tools_flow_cts)

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(PLACED_DEF)
flow-cts: $(FLOW_RESULTS)/4_cts.odb

# ------------------------------------------------------------------
# Routing and final views
# ------------------------------------------------------------------

# Each stage keeps its database, so a change reruns from the stage it
# touches. Detailed routing follows global routing only on request
# (flow-route), once the congestion and the slack there are read.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_pre.tcl
	$(tools_flow_grt)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_eco.tcl
	$(tools_flow_route)

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(tools_flow_finish)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(tools_flow_gds)

FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/palmas_rtr.def
FINAL_GDS = $(FINAL_DIR)/palmas_rtr.gds

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.def
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $< $@

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FINAL_DEF) $(FINAL_GDS)

.PHONY: flow-grt flow-route flow-final

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The last netlist of the flow, scan outputs aside, against the RTL
# with the reference and stages of its synthesis
EQUIV_DB     ?= $(FLOW_RESULTS)/6_final.odb
EQUIV_DIR     = $(FLOW_BUILD)/equivalence
EQUIV_WALL_S ?= 3600

equivalence: $(EQUIV_DB) $(SYNTH_NETLIST) flow/equivalence_netlist.tcl
	$(tools_equivalence)

.PHONY: equivalence

# ------------------------------------------------------------------
# Placed timing and picture
# ------------------------------------------------------------------

$(PLACED_TIMING): $(PLACED_DEF) flow/report_placed.tcl
	$(tools_placed_timing)

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PALMAS_DEF=$(PLACED_DEF) PALMAS_PLATFORM=$(PLATFORM_7M) \
	    PALMAS_PICTURE=$@ openroad -exit -no_splash flow/picture.tcl

flow-timing: $(PLACED_TIMING)
flow-picture: $(PLACED_PICTURE)

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

FLOORPLAN_CHECK = PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_CONFIG=flow/config.mk \
                  openroad -exit -no_splash checks/floorplan_check.tcl

floorplan-check: $(PLACED_DEF)
	PALMAS_DEF=$(PLACED_DEF) PALMAS_OUTLINE=$(FLOW_RESULTS)/outline.txt $(FLOORPLAN_CHECK)

# Faults laid into the placed design; the target fails if the check
# passes any of them.
floorplan-check-bad: $(PLACED_DEF)
	tests/cases/floorplan_bad/run.sh $(PLACED_DEF) $(PLATFORM_7M) \
	    $(FLOW_RESULTS)/outline.txt $(CURDIR)/$(FLOW_BUILD)/tests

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

# Insertion delay binds at the slow corner; the others are reported.
# CHECK_SPEF_DIR may name a folder of SS.spef, TT.spef and FF.spef
# from sign-off's own extraction, which the check then reads.
export CHECK_SPEF_DIR
clock-check:
	mkdir -p $(CHECK_DIR)
	status=0; for corner in SS TT FF; do \
	    PALMAS_DEF=$(CHECK_DEF) PALMAS_SDC=$(FUNC_SDC) PALMAS_CORNER=$$corner \
	    PALMAS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    PALMAS_SPEF=$${CHECK_SPEF_DIR:+$$CHECK_SPEF_DIR/$$corner.spef} \
	        $(LAYOUT_TOOL) checks/clock_insertion_check.tcl > $(CHECK_DIR)/clock_$$corner.log 2>&1 || status=1; \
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
# check passes one.
BAD_RUN = tests/cases/run_check_bad.sh

layout-checks-bad:
	$(BAD_RUN) tests/cases/clock_insertion_bad checks/clock_insertion_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/clock_insertion_bad PALMAS_SDC=$(FUNC_SDC) PALMAS_CORNER=SS
	$(BAD_RUN) tests/cases/slvt_share_bad checks/slvt_share_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/slvt_share_bad
	$(BAD_RUN) tests/cases/grid_track_bad checks/grid_track_check.tcl $(CHECK_DEF) \
	    $(PLATFORM_7M) $(CURDIR)/$(CHECK_DIR)/grid_track_bad PALMAS_REPORT=$(CURDIR)/$(CHECK_DIR)/grid_track_bad/track_usage.txt

.PHONY: track-report clock-check slvt-check grid-check layout-checks layout-checks-bad

# ------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------

# The committed feed points must be those of the final layout.
SOURCES_FILE = signoff/palmas_rtr.sources.toml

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

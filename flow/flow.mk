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

# ------------------------------------------------------------------
# flow.mk
# Make rules for synthesis, floorplan, placement and checks
# ------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

# FLOW_BUILD and SYNTH_PARAMETERS (such as VCS=3) may come from the
# command line, so that sizing runs go side by side. The rules write
# $(CURDIR)/$(FLOW_BUILD), so an absolute FLOW_BUILD is made relative.
FLOW_BUILD          ?= build/flow
override FLOW_BUILD := $(shell realpath -m -s --relative-to=$(CURDIR) $(FLOW_BUILD))
FLOW_THREADS        ?= 8
PLATFORM_7M     = $(CURDIR)/$(FLOW_BUILD)/platform/asap7_7m
PLATFORM_CONFIG = $(PLATFORM_7M)/config.mk

# A derivative level names its own design file, top module and flow
# settings; the defaults are those of release 1.0.
DESIGN_JSON ?= design.json
DESIGN_TOP  ?= palmas_rtr
FLOW_CONFIG ?= flow/config.mk

# A derivative's settings are read after those of release 1.0.
# FLOW_CONFIG_BASE names the files that FLOW_CONFIG includes between
# them, so that the checks read every setting in that order.
FLOW_CONFIG_BASE  ?=
FLOW_CONFIG_FILES = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG_BASE) $(FLOW_CONFIG))

RTL_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC       = constraints/palmas_rtr_func.sdc
SYNTH_DIR        = $(FLOW_BUILD)/synth
SYNTH_FIRST_DIR  = $(SYNTH_DIR)/first
SYNTH_FIRST      = $(SYNTH_FIRST_DIR)/$(DESIGN_TOP).v
SYNTH_FLOORPLAN  = $(SYNTH_DIR)/floorplan.def
SYNTH_NETLIST    = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_PARAMETERS ?=

FLOW_WORK_FIRST = $(CURDIR)/$(FLOW_BUILD)/orfs_first
FLOW_WORK      = $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base
FLOW_REPORTS   = $(CURDIR)/$(FLOW_BUILD)/reports
PLACED_DEF     = $(FLOW_RESULTS)/3_place.def
PLACED_TIMING  = $(FLOW_REPORTS)/placed_timing.txt
PLACED_PICTURE = $(FLOW_REPORTS)/placed.png

FLOORPLAN_SCRIPTS = $(FLOW_CONFIG_FILES) flow/outline.tcl flow/slots.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/scan_stitch.tcl flow/place_repair.tcl flow/placed_def.tcl

.PHONY: flow-platform flow-synth flow-floorplan flow-place flow-cts flow-timing flow-picture \
        floorplan-check floorplan-check-bad

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its own files or settings
# changes, not their dates, since a new checkout dates every file
# anew. Each stage has a stamp that stamp.sh rewrites only when that
# content changes. Results pass from stage to stage by date, as only
# the build writes them. FLOW_THREADS is left out, because runs at 4
# and 8 threads gave the same netlists, DEF and SPEF to the byte.
STAMPS = $(FLOW_BUILD)/stamps

# $(1) files, $(2) settings as NAME=VALUE words. The + runs it under
# make -n too, which then shows what a real run would do.
stamp = +@flow/stamp.sh $@ $(1) -- $(2)

# The last line of a stage keeps its stamp, the first prerequisite, as
# the record of what the stage was built from. An edit undone before
# the next run, or a make -n with other settings, then reruns nothing.
built = @cp -p $< $<.built

FORCE:

# ------------------------------------------------------------------
# Seven-layer platform
# ------------------------------------------------------------------

$(STAMPS)/platform: FORCE
	$(call stamp,flow/make_platform.tcl,FLOW_HOME=$(FLOW_HOME))

# The copy keeps the kit's file dates, so its date is set here.
$(PLATFORM_CONFIG): $(STAMPS)/platform
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_7M)
	touch $@
	$(built)

flow-platform: $(PLATFORM_CONFIG)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Synthesis runs twice: the first netlist sizes the outline, and its
# floorplan gives the second one its wires.
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,'SYNTH_PARAMETERS=$(SYNTH_PARAMETERS)')

$(SYNTH_FIRST): $(STAMPS)/synth $(PLATFORM_CONFIG)
	$(call tools_synthesize,$(SYNTH_FIRST_DIR))
	$(built)

$(STAMPS)/synth_floorplan: FORCE
	$(call stamp,$(FLOORPLAN_SCRIPTS) flow/floorplan_def.tcl)

$(SYNTH_FLOORPLAN): $(STAMPS)/synth_floorplan $(SYNTH_FIRST)
	$(tools_floorplan_for_synthesis)
	$(built)

$(SYNTH_NETLIST): $(SYNTH_FLOORPLAN)
	$(call tools_synthesize,$(SYNTH_DIR),FLOORPLAN=$(SYNTH_FLOORPLAN))

flow-synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

$(STAMPS)/netlist: FORCE
	$(call stamp,$(FUNC_SDC))

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/netlist $(SYNTH_NETLIST) $(PLATFORM_CONFIG)
	$(tools_flow_synth)
	$(built)

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_SCRIPTS))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	$(tools_flow_floorplan)
	$(built)

$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_SCRIPTS))

$(PLACED_DEF): $(STAMPS)/place $(FLOW_RESULTS)/2_floorplan.odb
	$(tools_flow_place)
	test -s $@
	$(built)

$(STAMPS)/cts: FORCE
	$(call stamp,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl $(ROUTER_HOOK))

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts $(PLACED_DEF)
	$(tools_flow_cts)
	$(built)

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(PLACED_DEF)
flow-cts: $(FLOW_RESULTS)/4_cts.odb

# ------------------------------------------------------------------
# Routing and final views
# ------------------------------------------------------------------

# Each stage keeps its database, so a change reruns from the stage it
# touches. Detailed routing follows global routing only on request
# (flow-route), once the congestion and the slack there are read.
$(STAMPS)/grt: FORCE
	$(call stamp,flow/grt_pre.tcl flow/clock_tree.tcl $(ROUTER_HOOK))

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt $(FLOW_RESULTS)/4_cts.odb
	$(tools_flow_grt)
	$(built)

$(STAMPS)/route: FORCE
	$(call stamp,flow/route_eco.tcl flow/clock_tree.tcl)

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route $(FLOW_RESULTS)/5_1_grt.odb
	$(tools_flow_route)
	$(built)

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(tools_flow_finish)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(tools_flow_gds)

FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.def
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $< $@

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FINAL_DEF) $(FINAL_GDS)

# The route ECO alone, on the database that its hook saved after
# detailed routing, then the steps after it. That database must be
# newer than the global route, or it belongs to an older layout.
ROUTE_BEFORE_ECO = $(FLOW_RESULTS)/5_2_route_before_eco.odb

flow-route-eco: $(STAMPS)/route $(FLOW_RESULTS)/5_1_grt.odb
	@test $(ROUTE_BEFORE_ECO) -nt $(FLOW_RESULTS)/5_1_grt.odb || \
	    { echo "$(ROUTE_BEFORE_ECO) is missing or older than the global route; run make flow-route"; exit 1; }
	$(tools_flow_route_eco)
	$(built)
	$(tools_flow_finish)
	$(tools_flow_gds)
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

.PHONY: flow-grt flow-route flow-final flow-route-eco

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

$(STAMPS)/placed_timing: FORCE
	$(call stamp,flow/report_placed.tcl $(FUNC_SDC))

$(PLACED_TIMING): $(STAMPS)/placed_timing $(PLACED_DEF)
	$(tools_placed_timing)
	$(built)

$(STAMPS)/picture: FORCE
	$(call stamp,flow/picture.tcl)

$(PLACED_PICTURE): $(STAMPS)/picture $(PLACED_DEF)
	mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen PALMAS_DEF=$(PLACED_DEF) PALMAS_PLATFORM=$(PLATFORM_7M) \
	    PALMAS_PICTURE=$@ openroad -exit -no_splash flow/picture.tcl
	$(built)

flow-timing: $(PLACED_TIMING)
flow-picture: $(PLACED_PICTURE)

# ------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------

# The map repeats the first global route on the clock-tree database in
# a work folder of its own, so the flow's results stay as they are. It
# never starts a layout run.
CONGESTION_WORK    = $(CURDIR)/$(FLOW_BUILD)/congestion
CONGESTION_DUMP    = $(FLOW_REPORTS)/congestion_map.txt
CONGESTION_PICTURE = $(FLOW_REPORTS)/congestion.png
CONGESTION_LABEL  ?= $(DESIGN_TOP) in $(FLOW_BUILD)
CONGESTION_DRAW    = python3 flow/congestion_picture.py

flow-congestion:
	@test -s $(FLOW_RESULTS)/4_cts.odb || { echo "$(FLOW_RESULTS)/4_cts.odb is missing; run make flow-cts"; exit 1; }
	$(tools_congestion_map)
	$(CONGESTION_DRAW) --picture $(CONGESTION_PICTURE) --report $(CONGESTION_PICTURE:.png=.txt) \
	    --label "$(CONGESTION_LABEL)" $(CONGESTION_DUMP)

# A map without gcells and one without capacity must be refused.
CONGESTION_BAD = $(FLOW_BUILD)/tests/congestion_bad

congestion-picture-bad:
	mkdir -p $(CONGESTION_BAD)
	for name in no_gcells no_capacity; do \
	    if $(CONGESTION_DRAW) --picture $(CONGESTION_BAD)/$$name.png --report $(CONGESTION_BAD)/$$name.txt \
	        tests/cases/congestion_bad/$$name.txt; then \
	        echo "congestion_picture.py drew $$name.txt"; exit 1; fi; \
	done
	@echo "congestion_picture.py refused both bad maps, as it must"

.PHONY: flow-congestion congestion-picture-bad

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

FLOORPLAN_CHECK = PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_CONFIG="$(FLOW_CONFIG_FILES)" \
                  openroad -exit -no_splash checks/floorplan_check.tcl

floorplan-check: $(PLACED_DEF)
	PALMAS_DEF=$(PLACED_DEF) PALMAS_OUTLINE=$(FLOW_RESULTS)/outline.txt $(FLOORPLAN_CHECK)

# Faults laid into the placed design; the target fails if the check
# passes any of them.
floorplan-check-bad: $(PLACED_DEF)
	PALMAS_CONFIG="$(FLOW_CONFIG_FILES)" tests/cases/floorplan_bad/run.sh $(PLACED_DEF) $(PLATFORM_7M) \
	    $(FLOW_RESULTS)/outline.txt $(CURDIR)/$(FLOW_BUILD)/tests

# ------------------------------------------------------------------
# eco.mk
# Release 1.1 sources, synthesis and layout ECO
# ------------------------------------------------------------------

ECO_BUILD   ?= build/eco1
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_DESIGN   = eco/palmas_rtr_eco1.json

# The released sources are copied unchanged and the patches applied in
# the order of their names, each with patch -p1 from the copy's root.
ECO_COPIED   = rtl tb model sim

.PHONY: eco-sources

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py sim/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# ------------------------------------------------------------------
# Synthesis of the changed sources
# ------------------------------------------------------------------

# The frozen synthesis script runs on the patched copy, with release
# 1.0's floorplan for its wire estimate. Its netlist is the level's
# synthesized netlist.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/palmas_rtr.v
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_SRC)/applied $(SYNTH_FLOORPLAN) $(ECO_DESIGN) tools/synth.tcl $(FUNC_SDC)
	$(call tools_synthesize,$(ECO_SYNTH_DIR),FLOORPLAN=$(SYNTH_FLOORPLAN))

eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------

# Sign-off's extraction of the release 1.0 layout, for the nets the
# ECO leaves as they are. The ECO was made from the kit's ten-level
# rules, which sign-off read for 1.0 then, and keeps them, so that it
# rebuilds the released layout; 1.0 itself now signs off with the
# seven-layer copy.
ECO_START_OUT   = $(ECO_BUILD)/start
ECO_START_SPEF  = $(ECO_START_OUT)/parasitics
ECO_START_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(ECO_START_SPEF)/SS.spef: $(FINAL_DEF) $(FINAL_GDS) $(SRAM_VIEW_FILES)
	$(SIGNOFF_LAYOUT_RUN) $(SIGNOFF_CONFIG) --only parasitics -D rules=$(ECO_START_RULES) --out $(ECO_START_OUT)
	test -s $@ && test -s $(ECO_START_SPEF)/FF.spef

# Cones to copy, from the two synthesized netlists
ECO_EDITS = $(ECO_BUILD)/cone_edits.tcl

$(ECO_EDITS): $(ECO_NETLIST) $(SYNTH_NETLIST) eco/cone_copy.py eco/changed_registers.txt
	python3 eco/cone_copy.py $(ECO_NETLIST) $(SYNTH_NETLIST) $(PLATFORM_7M)/lef eco/changed_registers.txt $@

# The status flag has no indexed neighbour; it takes the clock leaf
# of the interrupt flop beside it.
ECO_WORK       = $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RESULTS    = $(ECO_WORK)/results/asap7/palmas_rtr/base
ECO_NEIGHBOURS = u_csr.status_error=u_csr.irq

# New cells are spread by the global placer among the locked ones, up
# to this density in each bin.
ECO_DENSITY    = 0.9

# Hold at the changed endpoints is judged on estimated wires for the
# changed nets, and the flow's constraints count an input's delay from
# the mean clock arrival of its registers, where sign-off counts it
# from one register's. On the first ECO layouts sign-off read the new
# write-data inputs' hold 11 to 13 ps worse than the ECO did, so the
# margin is 20 ps, against 3 ps in the 1.0 route ECO.
ECO_HOLD_MARGIN = 20
ECO_ROUTED     = $(ECO_RESULTS)/5_2_route.odb
ECO_FINAL_DIR  = $(ECO_BUILD)/final
ECO_FINAL_DEF  = $(ECO_FINAL_DIR)/palmas_rtr.def
ECO_FINAL_GDS  = $(ECO_FINAL_DIR)/palmas_rtr.gds

# The ECO reruns when its scripts or settings change in content.
$(ECO_BUILD)/stamps/layout: FORCE
	$(call stamp,eco/eco_layout.tcl eco/spef_without.py tools/eco_settings.tcl,\
	    ECO_NEIGHBOURS=$(ECO_NEIGHBOURS) ECO_DENSITY=$(ECO_DENSITY) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_ROUTED): $(ECO_BUILD)/stamps/layout $(ECO_EDITS) $(ECO_START_SPEF)/SS.spef $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(tools_eco_layout)
	test -s $@

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(ECO_ROUTED)
	$(tools_eco_finish)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

.PHONY: eco-synth eco-layout

# ------------------------------------------------------------------
# Frozen-layout exceptions
# ------------------------------------------------------------------

# The committed list must be the one the ECO writes; the sign-off
# check of the frozen layout fails on any change it does not name.
ECO_CONFIG  = signoff/palmas_rtr_eco1.toml
ECO_FROZEN  = signoff/palmas_rtr_eco1.frozen.toml
ECO_CHANGES = $(ECO_WORK)/reports/asap7/palmas_rtr/base/eco_changes.txt

eco-frozen: $(ECO_ROUTED)
	python3 eco/frozen_list.py $(ECO_CHANGES) $(ECO_FROZEN)

eco-frozen-check: $(ECO_ROUTED)
	mkdir -p $(ECO_BUILD)/checks
	python3 eco/frozen_list.py $(ECO_CHANGES) $(ECO_BUILD)/checks/frozen.toml
	diff -q $(ECO_FROZEN) $(ECO_BUILD)/checks/frozen.toml || \
	    { echo "FAIL frozen list: $(ECO_FROZEN) differs from the ECO's changes; run make eco-frozen"; exit 1; }
	@echo "PASS frozen list: $(ECO_FROZEN) matches the ECO's changes"

# ------------------------------------------------------------------
# Hand-off views and project checks of the ECO layout
# ------------------------------------------------------------------

ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff
ECO_HANDOFF     = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SOURCE_ODB=$(ECO_RESULTS)/6_final.odb \
                  HANDOFF_SOURCE_DEF=$(ECO_FINAL_DEF) HANDOFF_SOURCE_GDS=$(ECO_FINAL_GDS) \
                  SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-handoff-views: eco-layout
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

eco-views: eco-handoff-views
	mkdir -p views/eco1
	cp $(ECO_HANDOFF_DIR)/palmas_rtr.lef $(ECO_HANDOFF_DIR)/palmas_rtr_*.lib views/eco1/

# The project checks of release 1.0 on the ECO layout as it stands.
# The floorplan check reads the final layout, since the ECO has no
# placed stage. Its laid-in faults expect a placed design without port
# buffers, so they stay on release 1.0's placed design, whose
# floorplan the ECO keeps.
ECO_CHECKS = CHECK_DEF=$(ECO_FINAL_DEF) CHECK_DIR=$(ECO_BUILD)/checks SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-floorplan-check:
	PALMAS_DEF=$(ECO_FINAL_DEF) PALMAS_OUTLINE=$(FLOW_RESULTS)/outline.txt $(FLOORPLAN_CHECK)

eco-floorplan-check-bad:
	tests/cases/floorplan_bad/run.sh $(PLACED_DEF) $(PLATFORM_7M) \
	    $(FLOW_RESULTS)/outline.txt $(CURDIR)/$(ECO_BUILD)/tests

eco-own-checks:
	checks/run_own_checks.sh --level eco1 $(ECO_CHECKS)

# Picture of the ECO layout with the ECO's cells marked; the run
# records keep a copy as runs/eco1_final.png.
ECO_PICTURE = $(ECO_BUILD)/reports/eco1_final.png

eco-picture: eco-layout
	mkdir -p $(dir $(ECO_PICTURE))
	python3 eco/eco_picture.py $(ECO_FINAL_DEF) $(PLATFORM_7M)/lef $(ECO_CHANGES) $(ECO_PICTURE)

.PHONY: eco-frozen eco-frozen-check eco-handoff-views eco-views eco-floorplan-check eco-floorplan-check-bad \
        eco-own-checks eco-picture

# ------------------------------------------------------------------
# Equivalence and sign-off parts of the ECO level
# ------------------------------------------------------------------

# The ECO layout's netlist against the patched RTL, as the release 1.0
# layout is checked against its own
eco-equivalence: eco-layout
	$(MAKE) --no-print-directory equivalence EQUIV_DB=$(ECO_RESULTS)/6_final.odb \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_BUILD)/equivalence

eco-signoff-function: eco-sources $(SRAM_VIEW_FILES) $(PLATFORM_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco_function

eco-signoff-early: eco-layout $(SRAM_VIEW_FILES)
	$(SIGNOFF_LAYOUT_RUN) $(ECO_CONFIG) --early $(ECO_FINAL_DEF) --out $(CI_OUT)/eco_early

eco-signoff-layout: eco-layout $(SRAM_VIEW_FILES)
	$(SIGNOFF_LAYOUT_RUN) $(ECO_CONFIG) --only frozen,$(LAYOUT_GROUPS) --out $(CI_OUT)/eco_layout

.PHONY: eco-equivalence eco-signoff-function eco-signoff-early eco-signoff-layout

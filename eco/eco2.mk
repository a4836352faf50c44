# ------------------------------------------------------------------
# eco2.mk
# Release 1.3 layout ECO on the release 1.1 layout
# ------------------------------------------------------------------

ECO2_BUILD    ?= build/eco2
ECO2_CONFIG    = signoff/palmas_rtr_eco2.toml

# ------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------

# Sign-off's extraction and slack of the release 1.1 layout with the
# seven-layer rules, as release 1.1 is signed off now
ECO2_START = $(ECO2_BUILD)/start

$(ECO2_START)/timing/func/FF/sta.tsv: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(SRAM_VIEW_FILES) $(PLATFORM_CONFIG)
	$(SIGNOFF_LAYOUT_RUN) $(ECO_CONFIG) --only slack --out $(ECO2_START)
	test -s $(ECO2_START)/parasitics/SS.spef && test -s $(ECO2_START)/timing/shift/SS/sta.tsv && test -s $@

# Islands on the centre line of every standard-cell region, at most
# ECO2_PITCH apart, so that every cell has one within 30 um
ECO2_PITCH   = 30
ECO2_ISLANDS = $(ECO2_BUILD)/islands.txt

$(ECO2_ISLANDS): $(ECO_FINAL_DEF) eco/spare_islands.py
	mkdir -p $(dir $@)
	python3 eco/spare_islands.py $(ECO_FINAL_DEF) $(PLATFORM_7M)/lef $(ECO2_PITCH) $@

# ------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------

# Hold and setup are predicted from sign-off's slack of release 1.1
# and the change of the ECO's own timing, on the endpoints within
# ECO2_HOLD_WATCH or ECO2_SETUP_WATCH ps. The hold target leaves 0.8 ps
# over sign-off's 6 ps for the error of the prediction, and setup keeps
# ECO2_SETUP_MARGIN. A new buffer's own pin needs only
# ECO2_BUFFER_SETUP_MARGIN, since its estimated wires read setup low
# (8.0 ps predicted, 11.8 ps at sign-off on one such pin). A buffer may cost its siblings up to
# ECO2_BUFFER_HOLD_ALLOWANCE ps of hold for the next pass to win back.
ECO2_HOLD_TARGET            = 6.8
ECO2_SETUP_MARGIN           = 6
ECO2_HOLD_WATCH             = 12
ECO2_SETUP_WATCH            = 25
ECO2_BUFFER_SETUP_MARGIN    = 4
ECO2_BUFFER_HOLD_ALLOWANCE  = 6

ECO2_WORK      = $(CURDIR)/$(ECO2_BUILD)/orfs
ECO2_RESULTS   = $(ECO2_WORK)/results/asap7/palmas_rtr/base
ECO2_REPORTS   = $(ECO2_WORK)/reports/asap7/palmas_rtr/base
ECO2_CHANGES   = $(ECO2_REPORTS)/eco_changes.txt
ECO2_EDITS     = $(ECO2_RESULTS)/5_2_eco_edits.odb
ECO2_ROUTED    = $(ECO2_RESULTS)/5_2_route.odb
ECO2_FINAL_DIR = $(ECO2_BUILD)/final
ECO2_FINAL_DEF = $(ECO2_FINAL_DIR)/palmas_rtr.def
ECO2_FINAL_GDS = $(ECO2_FINAL_DIR)/palmas_rtr.gds

$(ECO2_BUILD)/stamps/layout: FORCE
	$(call stamp,eco/eco2_layout.tcl eco/spef_without.py,\
	    ECO2_HOLD_TARGET=$(ECO2_HOLD_TARGET) ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
	    ECO2_HOLD_WATCH=$(ECO2_HOLD_WATCH) ECO2_SETUP_WATCH=$(ECO2_SETUP_WATCH) \
	    ECO2_BUFFER_SETUP_MARGIN=$(ECO2_BUFFER_SETUP_MARGIN) ECO2_BUFFER_HOLD_ALLOWANCE=$(ECO2_BUFFER_HOLD_ALLOWANCE))

$(ECO2_BUILD)/stamps/route: FORCE
	$(call stamp,eco/eco2_route.tcl)

# The edits start from a copy of the release 1.1 final database.
$(ECO2_EDITS): $(ECO2_BUILD)/stamps/layout $(ECO2_ISLANDS) $(ECO2_START)/timing/func/FF/sta.tsv $(ECO_FINAL_DEF)
	rm -rf $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/
	$(tools_eco2_edits)
	test -s $@

$(ECO2_ROUTED): $(ECO2_BUILD)/stamps/route $(ECO2_EDITS)
	$(tools_eco2_route)
	test -s $@

$(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) &: $(ECO2_ROUTED)
	$(tools_eco2_finish)
	mkdir -p $(ECO2_FINAL_DIR)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_DEF)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_GDS)

eco2-edits: $(ECO2_EDITS)
eco2-layout: $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)

.PHONY: eco2-edits eco2-layout

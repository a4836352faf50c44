# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed block
# ------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_STAGE    = $(HANDOFF_DIR)/stage
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_TOOL     = PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_TOP=$(DESIGN_TOP) openroad -threads $(HANDOFF_THREADS) -exit -no_splash

# The views are made from the layout as it stands. make handoff runs
# the flow, with its route ECO, first.
HANDOFF_SOURCE_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SOURCE_DEF ?= $(FINAL_DEF)
HANDOFF_SOURCE_GDS ?= $(FINAL_GDS)

HANDOFF_ODB              = $(HANDOFF_DIR)/$(DESIGN_TOP).odb
HANDOFF_DEF              = $(HANDOFF_DIR)/$(DESIGN_TOP).def
HANDOFF_GDS              = $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF              = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_CORNERS          = SS TT FF
HANDOFF_LIBS             = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                           $(HANDOFF_MODE_LIBS)
HANDOFF_SPEFS            = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_SDCS             = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_NETLIST          = $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_PHYSICAL_NETLIST = $(HANDOFF_DIR)/$(DESIGN_TOP)_physical.v
HANDOFF_TECHNOLOGY       = $(HANDOFF_DIR)/make_platform.tcl
HANDOFF_PINS             = $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt
HANDOFF_TRACKS           = $(HANDOFF_DIR)/$(DESIGN_TOP)_tracks.txt
HANDOFF_CHECKS           = $(HANDOFF_DIR)/checks.txt

# Timing models are written for the functional mode, and for shift
# too where HANDOFF_MODEL_MODES names it (palmas_rtr_shift_SS.lib).
HANDOFF_MODEL_MODES ?= func
HANDOFF_OTHER_MODES  = $(filter-out func,$(HANDOFF_MODEL_MODES))
HANDOFF_MODE_LIBS    = $(foreach mode,$(HANDOFF_OTHER_MODES),\
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))

# Each check leaves its verdict lines here.
HANDOFF_VERDICTS = $(addprefix $(HANDOFF_LOGS)/,top_layer.txt abstract.txt timing_models.txt \
                       constraints_func.txt constraints_shift.txt netlists.txt technology.txt \
                       pin_order.txt pin_order_bad.txt tracks.txt) \
                   $(foreach mode,$(HANDOFF_OTHER_MODES),$(HANDOFF_LOGS)/timing_models_$(mode).txt)

HANDOFF_KIT = flow/handoff/kit.tcl

.PHONY: handoff handoff-views handoff-layout handoff-files views

# ------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------

handoff: flow-final
	$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-layout
	$(MAKE) --no-print-directory handoff-files
	{ cat $(HANDOFF_VERDICTS); \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "extraction $(corner): rules $(HANDOFF_RULES_$(corner))";) } > $(HANDOFF_CHECKS)
	cat $(HANDOFF_CHECKS)

handoff-files: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_NETLIST) \
               $(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_TECHNOLOGY) $(HANDOFF_PINS) $(HANDOFF_TRACKS) \
               $(HANDOFF_VERDICTS)

# The abstract and the timing models are committed. They are copied
# from the hand-off as built, and signoff's rebuilt check compares the
# two on every run.
views: handoff-views
	mkdir -p views
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) views/

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# A copy is renewed only when the layout changed, so that the views
# made from it are not made again for nothing.
handoff-layout:
	mkdir -p $(HANDOFF_STAGE) $(HANDOFF_LOGS)
	for pair in $(HANDOFF_SOURCE_ODB):$(HANDOFF_ODB) $(HANDOFF_SOURCE_DEF):$(HANDOFF_DEF) \
	            $(HANDOFF_SOURCE_GDS):$(HANDOFF_GDS); do \
	    source=$${pair%%:*}; copy=$${pair##*:}; \
	    test -s $$source || { echo "FAIL hand-off: no layout at $$source"; exit 1; }; \
	    cmp -s $$source $$copy || cp $$source $$copy || exit 1; \
	done

$(HANDOFF_LOGS)/top_layer.txt: $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) \
                               flow/handoff/top_layer_check.tcl flow/handoff/gds_layers.py
	$(call tools_handoff_run,flow/handoff/top_layer_check.tcl,$(HANDOFF_LOGS)/top_layer_odb.log,PALMAS_DB=$(HANDOFF_ODB)); \
	PALMAS_DEF=$(HANDOFF_DEF) $(HANDOFF_TOOL) flow/handoff/top_layer_check.tcl > $(HANDOFF_LOGS)/top_layer_def.log 2>&1; \
	klayout -b -r flow/handoff/gds_layers.py -rd gds=$(HANDOFF_GDS) > $(HANDOFF_LOGS)/top_layer_gds.log 2>&1; \
	grep -h -E "^(PASS|FAIL) " $(addprefix $(HANDOFF_LOGS)/top_layer_,odb.log def.log gds.log) > $@.new; \
	cat $@.new; test $$(grep -c "^PASS " $@.new) -eq 3 && mv $@.new $@

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_ODB) $(HANDOFF_DEF) $(SOURCES_FILE) flow/handoff/abstract.tcl $(HANDOFF_KIT)
	$(call tools_handoff_run,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/abstract.log,\
	    PALMAS_DB=$(HANDOFF_ODB) PALMAS_SOURCES=$(SOURCES_FILE) PALMAS_LEF=$(HANDOFF_STAGE)/$(notdir $@)) || \
	    { tail -3 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

$(HANDOFF_LOGS)/abstract.txt: $(HANDOFF_LEF) $(HANDOFF_DEF) $(SOURCES_FILE) flow/handoff/abstract_check.tcl $(HANDOFF_KIT)
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_LEF=$(HANDOFF_LEF) PALMAS_SOURCES=$(SOURCES_FILE) \
	    $(HANDOFF_TOOL) flow/handoff/abstract_check.tcl > $(HANDOFF_LOGS)/abstract_check.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) " $(HANDOFF_LOGS)/abstract_check.log; \
	    grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/abstract_check.log | tail -1 > $@.new; \
	    test $$status -eq 0 && grep -q "^PASS " $@.new && mv $@.new $@

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit ships one set of extraction rules, so the three corners are
# extracted alike, with the rules that the level's sign-off
# configuration names (LEVEL_RULES): the seven-layer platform's copy.
# The log of each corner names the file.
HANDOFF_RULES_SS ?= $(LEVEL_RULES)
HANDOFF_RULES_TT ?= $(LEVEL_RULES)
HANDOFF_RULES_FF ?= $(LEVEL_RULES)

# The stamp holds the rules files' checksums, so that new rules, not
# only a new layout, extract again.
HANDOFF_RULES_STAMP = $(HANDOFF_LOGS)/rules.stamp

$(HANDOFF_RULES_STAMP): FORCE
	@flow/stamp.sh $@ $(sort $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RULES_$(corner)))) -- \
	    $(foreach corner,$(HANDOFF_CORNERS),RULES_$(corner)=$(HANDOFF_RULES_$(corner)))

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_DEF) $(HANDOFF_RULES_STAMP) flow/handoff/parasitics.tcl $(HANDOFF_KIT)
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_RULES=$(HANDOFF_RULES_$*) PALMAS_SPEF=$(HANDOFF_STAGE)/$(notdir $@) \
	    $(HANDOFF_TOOL) flow/handoff/parasitics.tcl > $(HANDOFF_LOGS)/parasitics_$*.log 2>&1 || \
	    { tail -3 $(HANDOFF_LOGS)/parasitics_$*.log; exit 1; }
	test -s $(HANDOFF_STAGE)/$(notdir $@)
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

# ------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------

# Written on the layout with all three corners, then read back alone
# in a new session, which must give the same slack.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/palmas_rtr_%.sdc $(HANDOFF_DEF) $(HANDOFF_SPEFS) \
                                 flow/handoff/constraints.tcl $(HANDOFF_KIT)
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_SPEF_DIR=$(HANDOFF_DIR) PALMAS_MODE=$* PALMAS_SDC=$< \
	    PALMAS_OUTPUT=$(HANDOFF_STAGE)/$(notdir $@) PALMAS_SLACKS=$(HANDOFF_LOGS)/slacks_$*.txt \
	    $(HANDOFF_TOOL) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/constraints_$*.log 2>&1 || \
	    { tail -3 $(HANDOFF_LOGS)/constraints_$*.log; exit 1; }
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

$(HANDOFF_LOGS)/constraints_%.txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc flow/handoff/constraints_check.tcl $(HANDOFF_KIT)
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_SPEF_DIR=$(HANDOFF_DIR) PALMAS_SDC=$< PALMAS_SLACKS=$(HANDOFF_LOGS)/slacks_$*.txt \
	    $(HANDOFF_TOOL) flow/handoff/constraints_check.tcl > $(HANDOFF_LOGS)/constraints_check_$*.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|PASS) " $(HANDOFF_LOGS)/constraints_check_$*.log; \
	    grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/constraints_check_$*.log | tail -1 > $@.new; \
	    test $$status -eq 0 && grep -q "^PASS " $@.new && mv $@.new $@

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# One session a corner, from the hand-off's own SPEF and functional
# constraints.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
                                 flow/handoff/timing_model.tcl $(HANDOFF_KIT)
	$(call tools_handoff_run,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_$*.log,\
	    PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_DB=$(HANDOFF_ODB) PALMAS_CORNER=$* \
	    PALMAS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef PALMAS_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
	    PALMAS_LIBERTY=$(HANDOFF_STAGE)/$(notdir $@)) || \
	    { tail -3 $(HANDOFF_LOGS)/timing_model_$*.log; exit 1; }
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

# Shift-mode models, a session a corner as the functional ones, from
# the hand-off's shift constraints
$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
                                       flow/handoff/timing_model.tcl $(HANDOFF_KIT)
	$(call tools_handoff_run,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_shift_$*.log,\
	    PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_DB=$(HANDOFF_ODB) PALMAS_CORNER=$* PALMAS_MODE=shift \
	    PALMAS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef PALMAS_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
	    PALMAS_LIBERTY=$(HANDOFF_STAGE)/$(notdir $@)) || \
	    { tail -3 $(HANDOFF_LOGS)/timing_model_shift_$*.log; exit 1; }
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

$(HANDOFF_LOGS)/timing_models.txt: $(HANDOFF_LIBS) $(HANDOFF_LEF) flow/handoff/liberty_check.tcl
	PALMAS_LIBERTY_DIR=$(HANDOFF_DIR) PALMAS_LEF=$(HANDOFF_LEF) PALMAS_WORK=$(HANDOFF_STAGE) \
	    $(HANDOFF_TOOL) flow/handoff/liberty_check.tcl > $(HANDOFF_LOGS)/timing_models.log 2>&1; \
	    status=$$?; grep -E "^      (SS|TT|FF): " $(HANDOFF_LOGS)/timing_models.log; \
	    grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/timing_models.log | tail -1 > $@.new; \
	    test $$status -eq 0 && grep -q "^PASS " $@.new && mv $@.new $@

$(HANDOFF_LOGS)/timing_models_%.txt: $(HANDOFF_LIBS) $(HANDOFF_LEF) flow/handoff/liberty_check.tcl
	PALMAS_LIBERTY_DIR=$(HANDOFF_DIR) PALMAS_LEF=$(HANDOFF_LEF) PALMAS_WORK=$(HANDOFF_STAGE) PALMAS_MODE=$* \
	    $(HANDOFF_TOOL) flow/handoff/liberty_check.tcl > $(HANDOFF_LOGS)/timing_models_$*.log 2>&1; \
	    status=$$?; grep -E "^      (SS|TT|FF): " $(HANDOFF_LOGS)/timing_models_$*.log; \
	    grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/timing_models_$*.log | tail -1 > $@.new; \
	    test $$status -eq 0 && grep -q "^PASS " $@.new && mv $@.new $@

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

$(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) &: $(HANDOFF_ODB) flow/handoff/netlist.tcl $(HANDOFF_KIT)
	$(call tools_handoff_run,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/netlist.log,\
	    PALMAS_DB=$(HANDOFF_ODB) PALMAS_NETLIST=$(HANDOFF_STAGE)/$(notdir $(HANDOFF_NETLIST)) \
	    PALMAS_PHYSICAL_NETLIST=$(HANDOFF_STAGE)/$(notdir $(HANDOFF_PHYSICAL_NETLIST))) || \
	    { tail -3 $(HANDOFF_LOGS)/netlist.log; exit 1; }
	mv $(HANDOFF_STAGE)/$(notdir $(HANDOFF_NETLIST)) $(HANDOFF_NETLIST)
	mv $(HANDOFF_STAGE)/$(notdir $(HANDOFF_PHYSICAL_NETLIST)) $(HANDOFF_PHYSICAL_NETLIST)

# Taps, fill and decap stand in the physical netlist only.
PHYSICAL_CELLS = (TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_

$(HANDOFF_LOGS)/netlists.txt: $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST)
	logical=$$(grep -c -E "^ *$(PHYSICAL_CELLS)" $(HANDOFF_NETLIST)); \
	physical=$$(grep -c -E "^ *$(PHYSICAL_CELLS)" $(HANDOFF_PHYSICAL_NETLIST)); \
	supplies=$$(grep -c -E "\.VDD\(VDD\)" $(HANDOFF_PHYSICAL_NETLIST)); \
	if [ $$logical -eq 0 ] && [ $$physical -gt 0 ] && [ $$supplies -gt 0 ]; then \
	    echo "PASS netlists: $$physical physical cells and $$supplies supply connections in $(notdir $(HANDOFF_PHYSICAL_NETLIST)), none in $(notdir $(HANDOFF_NETLIST))"; \
	else \
	    echo "FAIL netlists: $$logical physical cells in $(notdir $(HANDOFF_NETLIST)), $$physical and $$supplies supply connections in $(notdir $(HANDOFF_PHYSICAL_NETLIST))"; \
	fi > $@.new; \
	cat $@.new; grep -q "^PASS " $@.new && mv $@.new $@

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

# The script runs alone on the installed kit and must rebuild exactly
# the platform that the layout was made on.
HANDOFF_PLATFORM_TRIAL = $(HANDOFF_STAGE)/asap7_7m

$(HANDOFF_TECHNOLOGY): flow/make_platform.tcl
	cp flow/make_platform.tcl $(HANDOFF_STAGE)/$(notdir $@)
	rm -rf $(HANDOFF_PLATFORM_TRIAL)
	cd $(HANDOFF_STAGE) && tclsh $(notdir $@) $(FLOW_HOME)/platforms/asap7 asap7_7m > $(abspath $(HANDOFF_LOGS))/technology.log 2>&1
	diff -r -q $(HANDOFF_PLATFORM_TRIAL) $(PLATFORM_7M) >> $(HANDOFF_LOGS)/technology.log 2>&1 || \
	    { echo "FAIL technology: the script builds a platform unlike $(PLATFORM_7M)"; exit 1; }
	rm -rf $(HANDOFF_PLATFORM_TRIAL)
	mv $(HANDOFF_STAGE)/$(notdir $@) $@

$(HANDOFF_LOGS)/technology.txt: $(HANDOFF_TECHNOLOGY)
	echo "PASS technology: $(notdir $<) alone rebuilds the layout's seven-layer platform from the kit" | tee $@

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

HANDOFF_PIN_PLAN = flow/pins.tcl flow/slots.tcl $(FLOW_CONFIG_FILES)

$(HANDOFF_PINS) $(HANDOFF_LOGS)/pin_order.txt &: $(HANDOFF_DEF) flow/handoff/pin_order.tcl $(HANDOFF_PIN_PLAN) $(HANDOFF_KIT)
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_CONFIG="$(FLOW_CONFIG_FILES)" PALMAS_REPORT=$(HANDOFF_STAGE)/$(notdir $(HANDOFF_PINS)) \
	    $(HANDOFF_TOOL) flow/handoff/pin_order.tcl > $(HANDOFF_LOGS)/pin_order.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/pin_order.log | tail -1 > $(HANDOFF_LOGS)/pin_order.txt.new; \
	    cat $(HANDOFF_LOGS)/pin_order.txt.new; \
	    test $$status -eq 0 && grep -q "^PASS " $(HANDOFF_LOGS)/pin_order.txt.new
	mv $(HANDOFF_STAGE)/$(notdir $(HANDOFF_PINS)) $(HANDOFF_PINS)
	mv $(HANDOFF_LOGS)/pin_order.txt.new $(HANDOFF_LOGS)/pin_order.txt

# Two crossbar pins swapped in a copy of the layout must fail the check.
$(HANDOFF_LOGS)/pin_order_bad.txt: $(HANDOFF_DEF) flow/handoff/pin_order.tcl tests/cases/pin_order_bad/edits.tcl
	$(BAD_RUN) tests/cases/pin_order_bad flow/handoff/pin_order.tcl $(HANDOFF_DEF) $(PLATFORM_7M) \
	    $(abspath $(HANDOFF_STAGE))/pin_order_bad PALMAS_CONFIG="$(FLOW_CONFIG_FILES)" \
	    PALMAS_REPORT=$(abspath $(HANDOFF_STAGE))/pin_order_bad/pins.txt > $@.new; \
	    status=$$?; cat $@.new; rm -rf $(HANDOFF_STAGE)/pin_order_bad; \
	    test $$status -eq 0 && { echo "PASS pin order check: fails on tests/cases/pin_order_bad"; } > $@

# ------------------------------------------------------------------
# Track usage
# ------------------------------------------------------------------

# The grid check writes the per-layer report and judges the grid's
# share of M6 and M7, and its verdict closes the report.
$(HANDOFF_TRACKS) $(HANDOFF_LOGS)/tracks.txt &: $(HANDOFF_DEF) flow/track_usage.tcl checks/grid_track_check.tcl
	PALMAS_DEF=$(HANDOFF_DEF) PALMAS_REPORT=$(HANDOFF_STAGE)/$(notdir $(HANDOFF_TRACKS)) \
	    $(HANDOFF_TOOL) checks/grid_track_check.tcl > $(HANDOFF_LOGS)/tracks.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) " $(HANDOFF_LOGS)/tracks.log | tail -1 > $(HANDOFF_LOGS)/tracks.txt.new; \
	    cat $(HANDOFF_LOGS)/tracks.txt.new; \
	    test $$status -eq 0 && grep -q "^PASS " $(HANDOFF_LOGS)/tracks.txt.new
	{ echo; cat $(HANDOFF_LOGS)/tracks.txt.new; } >> $(HANDOFF_STAGE)/$(notdir $(HANDOFF_TRACKS))
	mv $(HANDOFF_STAGE)/$(notdir $(HANDOFF_TRACKS)) $(HANDOFF_TRACKS)
	mv $(HANDOFF_LOGS)/tracks.txt.new $(HANDOFF_LOGS)/tracks.txt

# ------------------------------------------------------------------
# timing_models.mk
# Hand-off timing models against the routed block
# ------------------------------------------------------------------

# Like the layout checks, the comparison reads the hand-off as it
# stands and never builds it. TIMING_MODEL_LIBERTY_DIR names the
# folder of the models under test. The flat side reads the routed DEF
# with parasitics extracted by the level's rules (LEVEL_RULES), as
# sign-off extracts them. TIMING_MODEL_SPEF_DIR, given on the make command line, names a
# folder of SS.spef, TT.spef and FF.spef (sign-off's parasitics folder,
# or one that holds the hand-off SPEF under those names) read instead.
# TIMING_MODEL_STIMULUS=driver drives the pins with the constraints'
# driving cell in place of the ramp that the models were written with.
# Each mode is compared with its own models where the hand-off has them
# (HANDOFF_MODEL_MODES), and with the functional ones otherwise.
TIMING_MODEL_HANDOFF_DIR  = $(or $(HANDOFF_DIR),build/handoff)
TIMING_MODEL_LIBERTY_DIR ?= $(TIMING_MODEL_HANDOFF_DIR)
TIMING_MODEL_SPEF_DIR    ?=
TIMING_MODEL_STIMULUS    ?= ramp
TIMING_MODEL_THREADS     ?= 4
TIMING_MODEL_CORNERS      = SS TT FF
TIMING_MODEL_MODES        = func shift
TIMING_MODEL_CHECK_DIR    = $(CHECK_DIR)/timing_models/$(TIMING_MODEL_STIMULUS)
TIMING_MODEL_SCRIPT       = checks/timing_model_compare.tcl
TIMING_MODEL_RULES        = $(LEVEL_RULES)
TIMING_MODEL_EXTRACTED    = $(CHECK_DIR)/timing_models/parasitics
TIMING_MODEL_PARASITICS   = $(or $(TIMING_MODEL_SPEF_DIR),$(TIMING_MODEL_EXTRACTED))

# The kit ships one set of rules, so one extraction serves every
# corner; the stamp holds the rules file's checksum, so that new rules
# extract again. The extraction log names the file.
$(TIMING_MODEL_EXTRACTED)/rules.stamp: FORCE
	@flow/stamp.sh $@ $(TIMING_MODEL_RULES) -- RULES=$(TIMING_MODEL_RULES)

$(TIMING_MODEL_EXTRACTED)/SS.spef: $(TIMING_MODEL_HANDOFF_DIR)/$(DESIGN_TOP).def $(TIMING_MODEL_EXTRACTED)/rules.stamp flow/handoff/parasitics.tcl
	mkdir -p $(@D)
	PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_DEF=$< PALMAS_RULES=$(TIMING_MODEL_RULES) PALMAS_SPEF=$@.new \
	    openroad -threads $(TIMING_MODEL_THREADS) -exit -no_splash flow/handoff/parasitics.tcl > $(@D)/extraction.log 2>&1 || \
	    { tail -3 $(@D)/extraction.log; exit 1; }
	mv $@.new $@

$(TIMING_MODEL_EXTRACTED)/TT.spef $(TIMING_MODEL_EXTRACTED)/FF.spef: $(TIMING_MODEL_EXTRACTED)/SS.spef
	ln -sf SS.spef $@

# $(1) mode, $(2) corner, $(3) Liberty, $(4) work folder, $(5) the
# mode that the Liberty was written in, func when empty. The model
# side writes its arcs, and the flat side pairs them with the layout's
# and prints the table and the verdict.
define timing_model_compare
mkdir -p $(4); \
rm -f $(4)/model_$(1)_$(2).log $(4)/model_$(1)_$(2).tsv $(4)/compare_$(1)_$(2).log; \
set -- PALMAS_PLATFORM=$(PLATFORM_7M) PALMAS_TOP=$(DESIGN_TOP) PALMAS_STIMULUS=$(TIMING_MODEL_STIMULUS) PALMAS_MODE=$(1) PALMAS_CORNER=$(2) \
    PALMAS_MODEL_MODE=$(5) PALMAS_SDC=$(TIMING_MODEL_HANDOFF_DIR)/$(DESIGN_TOP)_$(1).sdc PALMAS_ARCS=$(4)/model_$(1)_$(2).tsv; \
env "$$@" PALMAS_SIDE=model PALMAS_LIBERTY=$(3) PALMAS_NETLIST=$(TIMING_MODEL_HANDOFF_DIR)/$(DESIGN_TOP).v PALMAS_WORK=$(4) \
    sta -threads $(TIMING_MODEL_THREADS) -no_splash -exit $(TIMING_MODEL_SCRIPT) > $(4)/model_$(1)_$(2).log 2>&1 && \
env "$$@" PALMAS_SIDE=flat PALMAS_DEF=$(TIMING_MODEL_HANDOFF_DIR)/$(DESIGN_TOP).def PALMAS_FLAT=$(4)/flat_$(1)_$(2).tsv \
    PALMAS_SPEF=$(TIMING_MODEL_PARASITICS)/$(2).spef \
    PALMAS_FUNC_SDC=$(TIMING_MODEL_HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
    openroad -threads $(TIMING_MODEL_THREADS) -exit -no_splash $(TIMING_MODEL_SCRIPT) > $(4)/compare_$(1)_$(2).log 2>&1; \
result=$$?; \
sed -n -E '/^Timing models against/,/^(PASS|FAIL) /{/^(PASS|FAIL) /!p}' $(4)/compare_$(1)_$(2).log 2>/dev/null; \
grep -h -E "^(PASS|FAIL) " $(4)/model_$(1)_$(2).log $(4)/compare_$(1)_$(2).log 2>/dev/null || \
    { echo "FAIL timing models $(1) $(2): no verdict"; result=1; }; \
test $$result -eq 0
endef

.PHONY: timing-model-compare timing-model-compare-bad

TIMING_MODEL_SPEFS = $(if $(TIMING_MODEL_SPEF_DIR),,$(TIMING_MODEL_CORNERS:%=$(TIMING_MODEL_EXTRACTED)/%.spef))

# The mode whose model a mode $(1) is compared with, and that model at
# corner $(2)
timing_model_mode    = $(if $(filter-out func,$(filter $(1),$(HANDOFF_MODEL_MODES))),$(1),func)
timing_model_liberty = $(TIMING_MODEL_LIBERTY_DIR)/$(DESIGN_TOP)$(if $(filter-out func,$(call timing_model_mode,$(1))),_$(1))_$(2).lib
timing_model_step    = ( $(call timing_model_compare,$(1),$(2),$(call timing_model_liberty,$(1),$(2)),$(TIMING_MODEL_CHECK_DIR),$(call timing_model_mode,$(1))) ) || status=1;

timing-model-compare: $(TIMING_MODEL_SPEFS)
	@echo "Parasitics of the flat side: $(if $(TIMING_MODEL_SPEF_DIR),read from $(TIMING_MODEL_SPEF_DIR),extracted with rules $(TIMING_MODEL_RULES))"
	status=0; \
	$(foreach corner,$(TIMING_MODEL_CORNERS),$(foreach mode,$(TIMING_MODEL_MODES),$(call timing_model_step,$(mode),$(corner)))) \
	exit $$status

# A copy of the FF model with the hold of one grant input made 25 ps
# shorter must fail the comparison, worst on that arc. With
# TIMING_MODEL_BAD_MODE=shift the copy is of the shift-mode model, and
# TIMING_MODEL_BAD_PIN names the input.
TIMING_MODEL_BAD_MODE ?= func
TIMING_MODEL_BAD_PIN  ?= sa3_gnt
TIMING_MODEL_BAD_DIR   = $(TIMING_MODEL_CHECK_DIR)/timing_model_bad$(addprefix _,$(filter-out func,$(TIMING_MODEL_BAD_MODE)))
TIMING_MODEL_BAD_FROM  = $(call timing_model_liberty,$(TIMING_MODEL_BAD_MODE),FF)
TIMING_MODEL_BAD_COPY  = $(TIMING_MODEL_BAD_DIR)/$(notdir $(TIMING_MODEL_BAD_FROM))

timing-model-compare-bad: $(if $(TIMING_MODEL_SPEF_DIR),,$(TIMING_MODEL_EXTRACTED)/FF.spef)
	mkdir -p $(TIMING_MODEL_BAD_DIR)
	tclsh tests/cases/timing_model_bad/make_bad.tcl $(TIMING_MODEL_BAD_FROM) $(TIMING_MODEL_BAD_COPY) $(TIMING_MODEL_BAD_PIN)
	set -o pipefail; \
	if ( $(call timing_model_compare,$(TIMING_MODEL_BAD_MODE),FF,$(TIMING_MODEL_BAD_COPY),$(TIMING_MODEL_BAD_DIR),$(call timing_model_mode,$(TIMING_MODEL_BAD_MODE))) ) | \
	        tee $(TIMING_MODEL_BAD_DIR)/result.txt; \
	    then echo "timing_model_bad: the comparison passed an optimistic model"; exit 1; fi
	grep -q "^FAIL timing models $(TIMING_MODEL_BAD_MODE) FF: .* optimistic .* at $(TIMING_MODEL_BAD_PIN) hold" $(TIMING_MODEL_BAD_DIR)/result.txt || \
	    { echo "timing_model_bad: the comparison failed, but not worst on the lowered arc"; exit 1; }
	@echo "PASS timing model comparison: fails on tests/cases/timing_model_bad$(if $(filter-out func,$(TIMING_MODEL_BAD_MODE)), ($(TIMING_MODEL_BAD_MODE) model, $(TIMING_MODEL_BAD_PIN)))"

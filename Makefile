# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of palmas_rtr
# ------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/palmas_rtr.toml
CI_OUT         = build/ci

include tools/tools.mk flow/flow.mk flow/checks.mk flow/tests.mk tools/sim.mk
-include flow/handoff.mk tools/handoff.mk
-include formal/model.mk

.PHONY: help ci model-test signoff-function signoff-early signoff-layout own-checks signoff ir-spec-power

help:
	@echo "make ci               tests that every landing runs"
	@echo "make model            protocol models (not in CI)"
	@echo "make flow-place       synthesis, floorplan and placement"
	@echo "make own-checks       project checks on the final layout"
	@echo "make signoff          layout to GDS, whole sign-off run and project checks"

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------

model-test:
	python3 model/test_palmas_model.py

# ------------------------------------------------------------------
# Sign-off command, in parts
# ------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

# The routed layout: a failure that signoff/pending does not list
# fails the run. Unconstrained endpoints and exceptions that match
# nothing are judged by the early run on the placed design, with the
# same constraints; on the routed design that audit takes over an hour.
LAYOUT_GROUPS = structure,placement,macros,grid,routing,parasitics,slack

signoff-layout: flow-final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_GROUPS) --out $(CI_OUT)/layout

# The drop at the specification's SRAM powers, with the SRAMs' own
# energy tables left out of the views (signoff/pending gives the reason).
# The pending row for the drop fails that run as a row with nothing
# under it, so the drop items alone decide.
SPEC_VIEWS = build/sram_spec_power

ir-spec-power: flow-final
	mkdir -p $(SPEC_VIEWS)
	python3 flow/sram_views.py $(SPEC_VIEWS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
	-signoff run $(SIGNOFF_CONFIG) --only power,ir -D sram_views=$(SPEC_VIEWS) --out build/signoff/ir_spec_power
	python3 checks/ir_spec_power.py build/signoff/ir_spec_power/report.json

# ------------------------------------------------------------------
# Whole run
# ------------------------------------------------------------------

own-checks: flow-final
	checks/run_own_checks.sh

# SIGNOFF_ARGS may add --record, to renew runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory ir-spec-power || status=1; \
	checks/run_own_checks.sh || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test signoff-function flow-place flow-timing signoff-early flow-final equivalence track-report \
    signoff-layout own-checks

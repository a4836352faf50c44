# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of palmas_rtr
# ------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/palmas_rtr.toml
CI_OUT         = build/ci

include tools/tools.mk flow/flow.mk
-include formal/model.mk

.PHONY: help ci model-test signoff-function signoff-early

help:
	@echo "make ci               tests that every landing runs"
	@echo "make model            protocol models (not in CI)"
	@echo "make flow-place       synthesis, floorplan and placement"
	@echo "make signoff          whole sign-off run"

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------

model-test:
	python3 model/test_palmas_model.py

# ------------------------------------------------------------------
# Sign-off command, in parts
# ------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test signoff-function flow-place floorplan-check floorplan-check-bad flow-timing signoff-early \
    flow-final equivalence track-report layout-checks layout-checks-bad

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
-include eco/eco.mk eco/eco2.mk eco/store_index.mk checks/timing_models.mk
-include eco/eco2_views.mk
-include checks/islands.mk
-include vc2/vc2.mk
-include eco3/eco3.mk
-include formal/csr_port.mk
-include tests/csr_port/csr_port.mk

.PHONY: help ci ci-released model-test signoff-function signoff-early signoff-layout own-checks signoff signoff-released sram-views sram-views-bad

help:
	@echo "make ci               tests that every landing runs"
	@echo "make model            protocol models (not in CI)"
	@echo "make csr-port-mutant-proof  proof that the register port's surviving mutant is never seen"
	@echo "make csr-port-pins    register accesses back to back at the pins, releases 1.0 to 1.2"
	@echo "make flow-place       synthesis, floorplan and placement"
	@echo "make own-checks       project checks on the final layout"
	@echo "make signoff          every level: layouts, hand-off views, whole sign-off runs and project checks"
	@echo "make eco-layout       release 1.1: patched sources, synthesis and the ECO on the 1.0 layout"
	@echo "make eco2-layout      release 1.3: spare islands and hold margin on the 1.1 layout"
	@echo "make eco2-views       release 1.3 hand-off, with the LEF and Liberty copied into views/eco2/"
	@echo "make eco2-picture     release 1.3 layout with the islands and hold cells marked"
	@echo "make handoff          layout to GDS and the hand-off views in build/handoff"
	@echo "make views            hand-off views, with the LEF and Liberty copied into views/"
	@echo "make vc2-TARGET       a flow, check or hand-off target on the two-VC derivative (release 1.2)"

# ------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------

model-test:
	python3 model/test_palmas_model.py

# ------------------------------------------------------------------
# SRAM views for sign-off
# ------------------------------------------------------------------

# The SRAMs count the specification's power (power.macro_mw) in every
# run. Sign-off adds that figure to the energy tables of the kit's fake
# SRAM views, so its views are copies with those tables removed and the
# timing arcs unchanged.
SRAM_VIEWS     = build/sram_views
SRAM_KIT_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
SRAM_VIEW_FILES = $(addprefix $(SRAM_VIEWS)/,$(notdir $(SRAM_KIT_VIEWS)))

$(SRAM_VIEW_FILES) &: $(SRAM_KIT_VIEWS) flow/sram_views.py
	mkdir -p $(SRAM_VIEWS)
	python3 flow/sram_views.py $(SRAM_VIEWS) $(SRAM_KIT_VIEWS)

sram-views: $(SRAM_VIEW_FILES)

# Views that have no energy table left must be refused.
sram-views-bad: $(SRAM_VIEW_FILES)
	mkdir -p build/sram_views_bad
	if python3 flow/sram_views.py build/sram_views_bad $(SRAM_VIEW_FILES); then \
	    echo "sram_views.py took views without energy tables"; exit 1; fi
	@echo "sram_views.py refused views without energy tables, as it must"

# ------------------------------------------------------------------
# Sign-off command, in parts
# ------------------------------------------------------------------

# A level that names the platform's extraction rules needs the
# platform before any run.
signoff-function: $(SRAM_VIEW_FILES) $(PLATFORM_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Runs on a layout take one at a time, as each needs most of the
# memory and CI runs the levels side by side.
SIGNOFF_LAYOUT_RUN = flock $(CURDIR)/build/signoff.lock signoff run

signoff-early: $(PLACED_DEF) $(SRAM_VIEW_FILES)
	$(SIGNOFF_LAYOUT_RUN) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early

# The routed layout: a failure that signoff/pending does not list
# fails the run. Unconstrained endpoints and exceptions that match
# nothing are judged by the early run on the placed design, with the
# same constraints; on the routed design that audit takes over an hour.
# The electrical check is here since an ECO that tied new cells to an
# input port beside its buffer passed every other group.
LAYOUT_GROUPS = structure,placement,macros,grid,routing,parasitics,slack,electrical

signoff-layout: flow-final $(SRAM_VIEW_FILES)
	$(SIGNOFF_LAYOUT_RUN) $(SIGNOFF_CONFIG) --only $(LAYOUT_GROUPS) --out $(CI_OUT)/layout

# ------------------------------------------------------------------
# Whole run
# ------------------------------------------------------------------

own-checks: flow-final
	checks/run_own_checks.sh

# The released layouts must rebuild to the byte. LAYOUT_LEVELS names
# the levels to compare, every level of the list when empty. The ECO
# and the derivative were once rebuilt from changed inputs without any
# other check failing before a whole sign-off run.
RELEASED_LAYOUTS = flow/released_layouts.txt
LAYOUT_LEVELS   ?=

layout-digests:
	flow/layout_digests.sh $(RELEASED_LAYOUTS) $(LAYOUT_LEVELS)

# A list with one digit of 1.0's MD5 changed must fail.
layout-digests-bad: flow-final
	if flow/layout_digests.sh tests/cases/layout_digests_bad/released_layouts.txt; then \
	    echo "layout_digests.sh passed a wrong digest"; exit 1; fi
	@echo "layout_digests.sh failed on a wrong digest, as it must"

.PHONY: layout-digests layout-digests-bad

# SIGNOFF_ARGS may add --record, to renew runs/signoff.csv.
SIGNOFF_ARGS ?=

# The levels of the repaired route compute, three VCs and two, are
# built first with their hand-off views, side by side, each with its
# log. The project checks of both read only the built layouts, so they
# run beside the first sign-off run; the sign-off runs follow one
# another, since each needs most of the memory.
OWN_CHECKS_LOG       = build/own_checks.log
SIGNOFF_HANDOFF_LOGS = build/eco3_handoff.log build/vc2_eco1_handoff.log

signoff: $(SRAM_VIEW_FILES)
	mkdir -p build
	$(MAKE) --no-print-directory eco3-handoff > build/eco3_handoff.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory vc2-eco1-handoff > build/vc2_eco1_handoff.log 2>&1 & second=$$!; \
	wait $$first; first=$$?; wait $$second; second=$$?; \
	for log in $(SIGNOFF_HANDOFF_LOGS); do echo "=== $$log"; tail -5 $$log; done; \
	exit $$(( first | second ))
	status=0; \
	( $(MAKE) --no-print-directory eco3-own-checks; first=$$?; \
	  $(MAKE) --no-print-directory vc2-eco1-own-checks; second=$$?; \
	  $(MAKE) --no-print-directory eco3-timing-model-compare eco3-timing-model-compare-bad; models=$$?; \
	  $(MAKE) --no-print-directory vc2-eco1-timing-model-compare; \
	  exit $$(( first | second | models | $$? )) ) > $(OWN_CHECKS_LOG) 2>&1 & own_checks=$$!; \
	signoff run $(ECO3_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(VC2E_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$own_checks || status=1; \
	grep -E "^(=== project checks|PASS     |PENDING  |FAIL     |PASS timing models|FAIL timing models|PASS timing model comparison)" $(OWN_CHECKS_LOG); \
	exit $$status

# Releases 1.0 to 1.3, which make signoff-released builds and signs off
# as make signoff did before the repaired levels replaced them. The four
# levels are built first: release 1.0, then its ECO, release
# 1.1, the two-VC derivative, release 1.2, and the ECO on 1.1, release
# 1.3. The project checks of every level read only the built layouts,
# so they run beside the first sign-off run; the sign-off runs follow
# one another, 1.0 first, since each needs most of the memory.
RELEASED_CHECKS_LOG = build/own_checks_released.log

signoff-released: flow-final $(SRAM_VIEW_FILES)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory eco-handoff-views
	$(MAKE) --no-print-directory eco-frozen-check
	$(MAKE) --no-print-directory vc2-handoff
	$(MAKE) --no-print-directory eco2-handoff-views
	$(MAKE) --no-print-directory eco2-frozen-check
	status=0; \
	$(MAKE) --no-print-directory layout-digests layout-digests-bad || status=1; \
	( checks/run_own_checks.sh; first=$$?; checks/run_own_checks.sh --level eco1 $(ECO_CHECKS); second=$$?; \
	  $(MAKE) --no-print-directory vc2-own-checks; third=$$?; \
	  $(MAKE) --no-print-directory eco2-own-checks; fourth=$$?; \
	  $(MAKE) --no-print-directory timing-model-compare timing-model-compare-bad; models=$$?; \
	  $(MAKE) --no-print-directory timing-model-compare HANDOFF_DIR=$(ECO_HANDOFF_DIR) CHECK_DIR=$(ECO_BUILD)/checks SIGNOFF_CONFIG=$(ECO_CONFIG); eco_models=$$?; \
	  $(MAKE) --no-print-directory eco2-timing-model-compare; eco2_models=$$?; \
	  $(MAKE) --no-print-directory vc2-timing-model-compare; \
	  exit $$(( first | second | third | fourth | models | eco_models | eco2_models | $$? )) ) > $(RELEASED_CHECKS_LOG) 2>&1 & own_checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/palmas_rtr_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run $(VC2_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$own_checks || status=1; \
	grep -E "^(=== project checks|PASS     |PENDING  |FAIL     |PASS timing models|FAIL timing models|PASS timing model comparison)" $(RELEASED_CHECKS_LOG); \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# CI runs the chain of the repaired three-VC level, and .ci/run the
# two-VC level's beside it. The register port's proofs and pin bench
# cover the port of every release, which the repair leaves unchanged.
ci: model-test csr-port-mutant-proof csr-port-mutant-proof-bad csr-port-pins csr-port-pins-bad congestion-picture-bad \
    store-index-bad repatch-bad eco3-ci

# The chains of releases 1.0 to 1.3, which CI ran before the repaired
# levels replaced them. Release 1.1's function checks and the
# derivative's chain ran beside them. Release 1.3 has 1.1's function,
# and its chain starts from 1.1's layout.
ci-released: model-test csr-port-mutant-proof csr-port-mutant-proof-bad csr-port-pins csr-port-pins-bad congestion-picture-bad signoff-function flow-place flow-timing signoff-early flow-final equivalence track-report \
    signoff-layout own-checks eco-layout eco-equivalence eco-signoff-early eco-signoff-layout \
    eco2-layout eco2-equivalence eco2-signoff-early eco2-signoff-layout eco2-frozen-check island-check island-check-bad \
    layout-digests-bad
	$(MAKE) --no-print-directory layout-digests LAYOUT_LEVELS="palmas_rtr palmas_rtr_eco1"

# ------------------------------------------------------------------
# model.mk
# Protocol model checks, make model
# ------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_NAMES   := link_drain port_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

# integration rules of link_drain.m, each of which must fail when false
MODEL_RULES   := LINK_DROPS_CREDITS_WHILE_IDLE IDLE_HELD_UNTIL_SWAP REBUILD_AFTER_LINKS_CLEAR
MODEL_RULE_SECONDS := 600

.PHONY: model model-rules
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier $(MODEL_DIR)/link_drain_without_%.m

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

model-rules: $(MODEL_RULES:%=$(MODEL_DIR)/link_drain_without_%.fail)

# ------------------------------------------------------------------
# Verifier generation and build
# ------------------------------------------------------------------

$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# A time-out, a crash or a missing summary line is a failure.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { grep -v 'states explored\|constraints proved' $(MODEL_DIR)/$*.log | tail -60; \
	       echo "model $* failed, log in $(MODEL_DIR)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1
	touch $@

$(MODEL_DIR)/link_drain_without_%.m: formal/link_drain.m
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  $* *: \)true;/\1false;/' $< > $@
	grep -q '^  $* *: false;' $@

# The verifier must stop on an error of its own, not on the time-out.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_RULE_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q 'error(s) found' $(MODEL_DIR)/$*.log
	grep -m1 -A2 'error trace for\|violated' $(MODEL_DIR)/$*.log
	touch $@

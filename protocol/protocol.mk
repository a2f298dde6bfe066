# protocol models, checked outside CI

MODEL_DIR := build/protocol
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_PASS := spine assign assign_merge
MODEL_FAIL := spine_ready assign_forward2 assign_heads assign_same_cycle assign_expired

# each variant fails with its own assertion, and any other outcome fails make
MODEL_EXPECT_spine_ready := I1 overflow
MODEL_EXPECT_assign_forward2 := base taken from a state that a newer group replaced
MODEL_EXPECT_assign_heads := younger key numbered before an older key of another pipe
MODEL_EXPECT_assign_same_cycle := younger key numbered before an older key of another pipe
MODEL_EXPECT_assign_expired := younger key numbered before an older key of another pipe

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker

$(MODEL_DIR)/spine.m: protocol/spine.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/assign.m: protocol/assign.m
	@mkdir -p $(@D)
	cp $< $@

# variants are the same model with one constant changed
$(MODEL_DIR)/spine_ready.m: protocol/spine.m
	@mkdir -p $(@D)
	sed 's/^  HOLD_FULL_SKID: true;/  HOLD_FULL_SKID: false;/' $< > $@
	grep -q '^  HOLD_FULL_SKID: false;' $@

$(MODEL_DIR)/assign_merge.m: protocol/assign.m
	@mkdir -p $(@D)
	sed 's/^  NUMBERING: true;/  NUMBERING: false;/' $< > $@
	grep -q '^  NUMBERING: false;' $@

$(MODEL_DIR)/assign_forward2.m: protocol/assign.m
	@mkdir -p $(@D)
	sed 's/^  FORWARD: 3;/  FORWARD: 2;/' $< > $@
	grep -q '^  FORWARD: 2;' $@

$(MODEL_DIR)/assign_heads.m: protocol/assign.m
	@mkdir -p $(@D)
	sed -e 's/^  NUMBERING: true;/  NUMBERING: false;/' -e 's/^  SECOND_KEYS: true;/  SECOND_KEYS: false;/' $< > $@
	grep -q '^  SECOND_KEYS: false;' $@
	grep -q '^  NUMBERING: false;' $@

$(MODEL_DIR)/assign_same_cycle.m: protocol/assign.m
	@mkdir -p $(@D)
	sed -e 's/^  NUMBERING: true;/  NUMBERING: false;/' -e 's/^  SAME_CYCLE_HOLDS: true;/  SAME_CYCLE_HOLDS: false;/' $< > $@
	grep -q '^  SAME_CYCLE_HOLDS: false;' $@
	grep -q '^  NUMBERING: false;' $@

$(MODEL_DIR)/assign_expired.m: protocol/assign.m
	@mkdir -p $(@D)
	sed -e 's/^  NUMBERING: true;/  NUMBERING: false;/' -e 's/^  EXPIRED_HOLDS: true;/  EXPIRED_HOLDS: false;/' $< > $@
	grep -q '^  EXPIRED_HOLDS: false;' $@
	grep -q '^  NUMBERING: false;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "make model needs rumur (apt package rumur)" >&2; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $* failed, see $(MODEL_DIR)/$*.log" >&2; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@grep 'states,' $(MODEL_DIR)/$*.log
	@touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.checker
	@rm -f $@
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "model $* should give a counterexample, exit status $$status" >&2; exit 1; fi
	grep -q 'Assertion failed: .*$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log || { echo "model $* failed otherwise than expected, see $(MODEL_DIR)/$*.log" >&2; exit 1; }
	@grep 'Assertion failed' $(MODEL_DIR)/$*.log
	@touch $@

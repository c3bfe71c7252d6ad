BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300

MESSAGE_RULES := HOLD_BEHIND_VICTIM DISCARD_FILL_ON_M DISCARD_FILL_ON_DIRTY_VICTIM
PIPELINE_STALLS := SAME_SET_INTERLOCK RESERVE_TAG_SLOT RECENCY_BYPASS_1 RECENCY_BYPASS_2 \
	RESPONSE_CREDIT VICTIM_CREDIT HOLD_BEHIND_VICTIM

# the pipeline model runs a bounded stream, so its final state has no successor
DEADLOCK_llc_messages := stuck
DEADLOCK_llc_pipeline := off

REMOVED := $(MESSAGE_RULES:%=llc_messages-no-%) $(PIPELINE_STALLS:%=llc_pipeline-no-%)

.PHONY: all models removed clean
.SECONDARY:

all: models removed

models: $(BUILD)/llc_messages.pass $(BUILD)/llc_pipeline.pass

removed: $(REMOVED:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# each rule or stall switched off on its own
$(BUILD)/llc_messages-no-%.m: llc_messages.m | $(BUILD)
	grep -q '^  $*: true;' $<
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/llc_pipeline-no-%.m: llc_pipeline.m | $(BUILD)
	grep -q '^  $*: true;' $<
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) \
		--deadlock-detection $(DEADLOCK_$(firstword $(subst -, ,$*))) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'rules fired' $(BUILD)/$*.log | tail -1
	touch $@

# a removed stall passes only if its verifier finds an error within the time limit
$(BUILD)/%.fail: $(BUILD)/%.verifier
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log; test $$? -eq 1
	grep -q 'error(s) found' $(BUILD)/$*.log
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1
	touch $@

clean:
	rm -rf $(BUILD)

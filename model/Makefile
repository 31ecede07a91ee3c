RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model

RUN = RUMUR=$(RUMUR) CC=$(CC) THREADS=$(THREADS) sh $(CURDIR)/run_verifier.sh

.PHONY: all entry_protocol lookup_pipeline first_drafts clean

all: entry_protocol lookup_pipeline

$(BUILD):
	mkdir -p $(BUILD)

# the liveness proof triples the run time, so it is made on a copy with one
# reset and one request credit, and the full run checks for stuck states
entry_protocol: entry_protocol.m | $(BUILD)
	sed '/^liveness/,$$d' entry_protocol.m > $(BUILD)/entry_protocol.m
	sed 's/^  RESETS: 2;/  RESETS: 1;/; s/^  CREDITS: 2;/  CREDITS: 1;/' entry_protocol.m > $(BUILD)/entry_protocol_liveness.m
	$(RUN) $(BUILD) entry_protocol stuck pass
	$(RUN) $(BUILD) entry_protocol_liveness stuck pass

# the second set costs degree and depth, so set 0 alone is also run at
# COMBINE_DEGREE 4 with three slots
lookup_pipeline: lookup_pipeline.m | $(BUILD)
	cp lookup_pipeline.m $(BUILD)/lookup_pipeline.m
	sed 's/^  DEGREE: 2;/  DEGREE: 4;/; s/^  QUEUE: 2;/  QUEUE: 3;/; s/^  SECOND_SET: true;/  SECOND_SET: false;/; /cover "[^"]*another set/d' lookup_pipeline.m > $(BUILD)/lookup_pipeline_one_set.m
	$(RUN) $(BUILD) lookup_pipeline off pass
	$(RUN) $(BUILD) lookup_pipeline_one_set off pass

# the handshake, fabric, input and issue rules as first written must each
# still give their counterexample
first_drafts: | $(BUILD)
	sed 's/^  FOUR_PHASE: true;/  FOUR_PHASE: false;/; /^liveness/,$$d' entry_protocol.m > $(BUILD)/two_phase_handshake.m
	sed 's/^  SAME_CYCLE_LEVEL: true;/  SAME_CYCLE_LEVEL: false;/; /^liveness/,$$d' entry_protocol.m > $(BUILD)/delayed_level.m
	sed 's/^  CLOSE_FIRST: true;/  CLOSE_FIRST: false;/' lookup_pipeline.m > $(BUILD)/close_in_free_slot.m
	sed 's/^  WAKE_BY_FREE: true;/  WAKE_BY_FREE: false;/' lookup_pipeline.m > $(BUILD)/no_wake_bit.m
	sed 's/^  ARRIVAL_SEES_SEND_BACK: true;/  ARRIVAL_SEES_SEND_BACK: false;/' lookup_pipeline.m > $(BUILD)/arrival_before_send_back.m
	sed 's/^  ARRIVAL_SEES_RELEASE: true;/  ARRIVAL_SEES_RELEASE: false;/' lookup_pipeline.m > $(BUILD)/arrival_before_release.m
	sed 's/^  VICTIM_PER_SLOT: true;/  VICTIM_PER_SLOT: false;/' lookup_pipeline.m > $(BUILD)/one_victim_flag.m
	$(RUN) $(BUILD) two_phase_handshake stuck fail
	$(RUN) $(BUILD) delayed_level stuck fail
	$(RUN) $(BUILD) close_in_free_slot off fail
	$(RUN) $(BUILD) no_wake_bit off fail
	$(RUN) $(BUILD) arrival_before_send_back off fail
	$(RUN) $(BUILD) arrival_before_release off fail
	$(RUN) $(BUILD) one_victim_flag off fail

clean:
	rm -rf $(BUILD)

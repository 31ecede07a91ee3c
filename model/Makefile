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

lookup_pipeline: lookup_pipeline.m | $(BUILD)
	cp lookup_pipeline.m $(BUILD)/lookup_pipeline.m
	$(RUN) $(BUILD) lookup_pipeline off pass

# the handshake, fabric and input rules as first written must each still
# give their counterexample
first_drafts: | $(BUILD)
	sed 's/^  FOUR_PHASE: true;/  FOUR_PHASE: false;/; /^liveness/,$$d' entry_protocol.m > $(BUILD)/two_phase_handshake.m
	sed 's/^  SAME_CYCLE_LEVEL: true;/  SAME_CYCLE_LEVEL: false;/; /^liveness/,$$d' entry_protocol.m > $(BUILD)/delayed_level.m
	sed 's/^  CLOSE_FIRST: true;/  CLOSE_FIRST: false;/' lookup_pipeline.m > $(BUILD)/close_in_free_slot.m
	$(RUN) $(BUILD) two_phase_handshake stuck fail
	$(RUN) $(BUILD) delayed_level stuck fail
	$(RUN) $(BUILD) close_in_free_slot off fail

clean:
	rm -rf $(BUILD)

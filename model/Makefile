# Murphi models of the retransmit slot protocol and replay pipeline

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread

models := slot_protocol replay_pipeline

# The message model ends in a state with only a self loop, so it looks for
# states with no move at all. The cycle model always has a clock edge to
# take, so it also counts a state whose every move returns to it.
deadlock_slot_protocol := stuck
deadlock_replay_pipeline := stuttering

# Each variant switches one rule back to the form that failed, and must fail
# again with its own message.
slot_protocol_variants := STALE_RELEASES ONE_HOST_STREAM FETCH_ON_ACCEPT
replay_pipeline_variants := FREE_AT_LAST_BYTE LANDING_MISSES_RELEASE \
  END_MISSES_RELEASE FIRST_READ_ALWAYS_WINS QUEUE_AFTER_RELEASE

expect_STALE_RELEASES := slot given away while a request for its old PDU is in flight
expect_ONE_HOST_STREAM := liveness property "every run can finish" violated
expect_FETCH_ON_ACCEPT := the replay stream holds only payload of the running replay
expect_FREE_AT_LAST_BYTE := a free slot has no record write in flight
expect_LANDING_MISSES_RELEASE := a release waits only for the last write or the running replay
expect_END_MISSES_RELEASE := a release waits only for the last write or the running replay
expect_FIRST_READ_ALWAYS_WINS := record write waits too long for its bank
expect_QUEUE_AFTER_RELEASE := only sent slots are queued or replayed

variants := $(slot_protocol_variants:%=slot_protocol-%) \
  $(replay_pipeline_variants:%=replay_pipeline-%)

.PHONY: all check counterexamples clean $(models) $(variants)
.SECONDARY:

all: check counterexamples

check: $(models)

counterexamples: $(variants)

$(BUILD):
	mkdir -p $@

# variant sources
$(BUILD)/slot_protocol-%.m: slot_protocol.m | $(BUILD)
	sed 's/^  $* : false;/  $* : true;/' $< > $@
	grep -q '^  $* : true;' $@

$(BUILD)/replay_pipeline-%.m: replay_pipeline.m | $(BUILD)
	sed 's/^  $* : false;/  $* : true;/' $< > $@
	grep -q '^  $* : true;' $@

# verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection $(deadlock_$*) --threads $(THREADS) \
	  --pack-state off --colour off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection $(deadlock_$(firstword $(subst -, ,$*))) \
	  --threads $(THREADS) --pack-state off --colour off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Runs. A time-out, a crash or a missing tool fails like an error does.
$(models): %: $(BUILD)/%.verifier
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  tail -n 60 $(BUILD)/$@.log; \
	  echo "$@: failed (exit $$status), log in $(BUILD)/$@.log"; \
	  exit 1; \
	fi; \
	grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -n 1; \
	echo "	$$((end - start)) s wall clock"

$(variants): %: $(BUILD)/%.verifier
	@echo "== $@ (must fail)"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(expect_$(lastword $(subst -, ,$@)))' $(BUILD)/$@.log; then \
	  tail -n 20 $(BUILD)/$@.log; \
	  echo "$@: expected a counterexample with '$(expect_$(lastword $(subst -, ,$@)))' (exit $$status)"; \
	  exit 1; \
	fi; \
	echo '	counterexample: $(expect_$(lastword $(subst -, ,$@)))'

clean:
	rm -rf $(BUILD)

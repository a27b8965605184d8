# Murphi models of the retry protocol and the receive pipeline

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS := -O2 -mcx16

# Each run is a model and the constants it overrides.
checks := link link_two_corruptions reset reset_corruption power_loss pipeline

link.model := retry_link.m
link.set :=

link_two_corruptions.model := retry_link.m
link_two_corruptions.set := WINDOW=2 MAX_CORRUPTIONS=2 REPLAY_BUBBLES=false

reset.model := retry_link.m
reset.set := MAX_RESETS=1 MAX_CORRUPTIONS=0

# window of 3 takes about eight minutes
reset_corruption.model := retry_link.m
reset_corruption.set := MAX_RESETS=1 WINDOW=2

power_loss.model := retry_link.m
power_loss.set := MAX_RESETS=1 MAX_CORRUPTIONS=0 POWER_LOSS=true

pipeline.model := rx_pipeline.m
pipeline.set :=

# These must fail with the message given.
counterexamples := idle_next_number idle_wire_number reset_without_numbers reset_drain_without_numbers \
	exchange_reused lost_echo repeat_by_seq small_modulus verdict_queue

idle_next_number.model := retry_link.m
idle_next_number.set := IDLE_SEQ_FROM_WIRE=false IDLE_OLDER_IGNORED=false
idle_next_number.expect := retry request without a corruption

idle_wire_number.model := retry_link.m
idle_wire_number.set := IDLE_OLDER_IGNORED=false
idle_wire_number.expect := retry request without a corruption

reset_without_numbers.model := retry_link.m
reset_without_numbers.set := MAX_RESETS=1 MAX_CORRUPTIONS=0 EXCHANGE_NUMBERS=false
reset_without_numbers.expect := acknowledge frees a flit that was never delivered

reset_drain_without_numbers.model := retry_link.m
reset_drain_without_numbers.set := MAX_RESETS=1 MAX_CORRUPTIONS=0 EXCHANGE_NUMBERS=false DRAIN_AFTER_RESET=true
reset_drain_without_numbers.expect := acknowledge frees a flit that was never delivered

exchange_reused.model := retry_link.m
exchange_reused.set := MAX_RESETS=1 MAX_CORRUPTIONS=0 EXCHANGE_MOD=1
exchange_reused.expect := acknowledge frees a flit that was never delivered

lost_echo.model := retry_link.m
lost_echo.set := ANSWER_REPEATED_INIT=false
lost_echo.expect := liveness property

repeat_by_seq.model := retry_link.m
repeat_by_seq.set := MAX_RESETS=1 MAX_CORRUPTIONS=0 POWER_LOSS=true REPEAT_NEEDS_FLAG_AND_ACK=false
repeat_by_seq.expect := message of an old session delivered

small_modulus.model := retry_link.m
small_modulus.set := SEQ_MOD=4 WINDOW=2 MAX_CORRUPTIONS=2
small_modulus.expect := liveness property

verdict_queue.model := rx_pipeline.m
verdict_queue.set := VERDICT_ROOM=false MAX_FLITS=5 VERDICT_DEPTH=2
verdict_queue.expect := verdict queue overflow

.PHONY: all counterexamples clean $(checks) $(counterexamples)

all: $(checks)

counterexamples: $(counterexamples)

# model with its constants overridden, then the verifier
define verifier
	@mkdir -p $(BUILD)
	cp $($(1).model) $(BUILD)/$(1).m
	$(foreach setting,$($(1).set),sed -i 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(subst =,: ,$(setting));/' $(BUILD)/$(1).m &&) true
	$(RUMUR) $(RUMUR_FLAGS) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

$(checks):
	$(call verifier,$@)
	cd $(BUILD) && /usr/bin/time -f "$@: %e s, %M KB" ./$@ > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@grep -A2 "^State Space Explored" $(BUILD)/$@.log | tail -1
	@tail -1 $(BUILD)/$@.log

$(counterexamples):
	$(call verifier,$@)
	cd $(BUILD) && ! ./$@ > $@.log 2>&1
	@grep -q "$($@.expect)" $(BUILD)/$@.log || { echo "$@: expected '$($@.expect)'"; exit 1; }
	@echo "$@: failed as expected, trace in $(BUILD)/$@.log"

clean:
	rm -rf $(BUILD)

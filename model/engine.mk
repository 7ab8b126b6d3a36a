# ============================================================================
# engine.mk : ladder engine model and its failing variants
# ============================================================================

.DEFAULT_GOAL := model

model: engine-model
variants: engine-variants

.PHONY: model variants engine-model engine-variants

ENGINE_RUMUR     := $(RUMUR) --threads 2 --deadlock-detection stuck --pack-state off
ENGINE_CASE_FILE := ../tests/cases/engine_model_cases.txt

# ============================================================================
# Design model
# ============================================================================

# A pass needs a zero exit and the success summary as the last lines.
engine-model: engine.m
	mkdir -p $(BUILD)
	$(ENGINE_RUMUR) --output $(BUILD)/engine.c engine.m
	$(CC) $(CFLAGS) -o $(BUILD)/engine $(BUILD)/engine.c -lpthread
	timeout $(LIMIT) $(BUILD)/engine > $(BUILD)/engine.log 2>&1 \
	  || { tail -n 40 $(BUILD)/engine.log; echo "engine model: failed or timed out"; exit 1; }
	tail -n 6 $(BUILD)/engine.log | grep -q 'No error found' \
	  || { echo "engine model: no success summary"; exit 1; }
	tail -n 1 $(BUILD)/engine.log | grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' \
	  || { echo "engine model: no state count"; exit 1; }
	tail -n 1 $(BUILD)/engine.log

# ============================================================================
# Variants
# ============================================================================

ENGINE_CASES := engine_fill_race_1 engine_fill_race_2 engine_fill_race_3 \
                engine_refill_race_1 engine_refill_race_2 engine_refill_race_3 \
                engine_refill_race_4 engine_forward_race_1 engine_ahead_race_1

engine_fill_race_1_OFF      := FILL_EPOCH FILL_TAG
engine_fill_race_1_FAILS    := invariant "window slot holds the book quantity" failed
engine_fill_race_2_OFF      := FILL_BARRIER
engine_fill_race_2_FAILS    := invariant "window slot holds the book quantity" failed
engine_fill_race_3_OFF      := FILL_EPOCH
engine_fill_race_3_FAILS    := invariant "window slot holds the book quantity" failed
engine_refill_race_1_OFF    := REFILL_NEW
engine_refill_race_1_FAILS  := invariant "cache holds the best levels" failed
engine_refill_race_2_OFF    := REFILL_TARGET
engine_refill_race_2_FAILS  := invariant "cache holds the best levels" failed
engine_refill_race_3_OFF    := REFILL_CLEAR EMPTY_CHECK
engine_refill_race_3_FAILS  := invariant "cache holds the best levels" failed
engine_refill_race_4_OFF    := REFILL_GEN
engine_refill_race_4_FAILS  := invariant "cache holds the best levels" failed
engine_forward_race_1_OFF   := FORWARD
engine_forward_race_1_FAILS := message read returned an old quantity
engine_ahead_race_1_OFF     := AHEAD_DROP
engine_ahead_race_1_FAILS   := invariant "target found ahead follows the refill target" failed

engine-variants: $(ENGINE_CASES)

.PHONY: $(ENGINE_CASES)

# A variant passes only when its verifier stops on the expected error with a
# trace, which stays in $(BUILD)/<case>.log, and the case is written down.
$(ENGINE_CASES): %: engine.m
	mkdir -p $(BUILD)
	grep -q '^case $* ' $(ENGINE_CASE_FILE) \
	  || { echo "$*: no case in $(ENGINE_CASE_FILE)"; exit 1; }
	sed $(foreach switch,$($*_OFF),-e 's/^\(  $(switch) *:\) 1;/\1 0;/') engine.m > $(BUILD)/$*.m
	test $$(diff engine.m $(BUILD)/$*.m | grep -c '^>') -eq $(words $($*_OFF)) \
	  || { echo "$*: switches $($*_OFF) not all found"; exit 1; }
	$(ENGINE_RUMUR) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$*: variant passed"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$*: variant timed out"; exit 1; fi
	grep -q 'The following is the error trace for the error:' $(BUILD)/$*.log \
	  || { echo "$*: no counterexample"; exit 1; }
	grep -Fq '$($*_FAILS)' $(BUILD)/$*.log \
	  || { echo "$*: failed on another property"; exit 1; }
	grep -q 'End of the error trace' $(BUILD)/$*.log \
	  || { echo "$*: trace incomplete"; exit 1; }
	@echo "$*: counterexample in $(BUILD)/$*.log"

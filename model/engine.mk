# ============================================================================
# engine.mk : ladder engine model and its failing variants
# ============================================================================

.DEFAULT_GOAL := model

model: engine-model refill-model
variants: engine-variants refill-variants

.PHONY: model variants engine-model engine-variants refill-model refill-variants

ENGINE_RUMUR     := $(RUMUR) --threads 2 --deadlock-detection stuck --pack-state off
ENGINE_CASE_FILE := ../tests/cases/engine_model_cases.txt
LADDER_CASE_FILE := ../tests/cases/engine_ladder_cases.txt

# ============================================================================
# Design model
# ============================================================================

# A pass needs a zero exit and the success summary as the last lines. The
# two-ladder model must also reach its cover, or it checked nothing new.
refill_COVER := two ladders with refills in flight

engine-model refill-model: %-model: %.m
	mkdir -p $(BUILD)
	$(ENGINE_RUMUR) --output $(BUILD)/$*.c $*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*.log; echo "$* model: failed or timed out"; exit 1; }
	tail -n 6 $(BUILD)/$*.log | grep -q 'No error found' \
	  || { echo "$* model: no success summary"; exit 1; }
	$(if $($*_COVER),grep -Eq 'cover "$($*_COVER)" hit [1-9][0-9]* times' $(BUILD)/$*.log \
	  || { echo "$* model: cover not reached"; exit 1; })
	tail -n 1 $(BUILD)/$*.log | grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' \
	  || { echo "$* model: no state count"; exit 1; }
	tail -n 1 $(BUILD)/$*.log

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

LADDER_CASES := engine_land_race_1

engine_land_race_1_OFF      := LAND_REACT
engine_land_race_1_FAILS    := invariant "cache holds the best levels" failed

engine-variants: $(ENGINE_CASES)
refill-variants: $(LADDER_CASES)

.PHONY: $(ENGINE_CASES) $(LADDER_CASES)

$(ENGINE_CASES): CASE_MODEL := engine.m
$(ENGINE_CASES): CASE_FILE  := $(ENGINE_CASE_FILE)
$(LADDER_CASES): CASE_MODEL := refill.m
$(LADDER_CASES): CASE_FILE  := $(LADDER_CASE_FILE)

# A variant passes only when its verifier stops on the expected error with a
# trace, which stays in $(BUILD)/<case>.log, and the case is written down.
$(ENGINE_CASES) $(LADDER_CASES): %: engine.m refill.m
	mkdir -p $(BUILD)
	grep -q '^case $* ' $(CASE_FILE) \
	  || { echo "$*: no case in $(CASE_FILE)"; exit 1; }
	sed $(foreach switch,$($*_OFF),-e 's/^\(  $(switch) *:\) 1;/\1 0;/') $(CASE_MODEL) > $(BUILD)/$*.m
	test $$(diff $(CASE_MODEL) $(BUILD)/$*.m | grep -c '^>') -eq $(words $($*_OFF)) \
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

# ============================================================================
# arbiter.mk : A/B arbiter model and its failing variants
# ============================================================================

model: arbiter-model
variants: arbiter-variants

.PHONY: arbiter-model arbiter-variants

# ============================================================================
# Main model
# ============================================================================
ARBITER_RUMUR := --deadlock-detection stuck --threads 2

arbiter-model:
	mkdir -p $(BUILD)
	$(RUMUR) $(ARBITER_RUMUR) --output $(BUILD)/arbiter.c arbiter.m
	$(CC) $(CFLAGS) -o $(BUILD)/arbiter $(BUILD)/arbiter.c -lpthread
	timeout $(LIMIT) $(BUILD)/arbiter > $(BUILD)/arbiter.log 2>&1 \
	  || { tail -n 30 $(BUILD)/arbiter.log; echo "arbiter model: failed or timed out"; exit 1; }
	tail -n 6 $(BUILD)/arbiter.log | grep -q 'No error found\.' \
	  || { echo "arbiter model: no success summary"; exit 1; }
	tail -n 1 $(BUILD)/arbiter.log \
	  | grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' \
	  || { echo "arbiter model: no state count"; exit 1; }
	tail -n 1 $(BUILD)/arbiter.log

# ============================================================================
# Variants, each must stop with its own counterexample
# ============================================================================
ARBITER_VARIANTS := no_resequence no_latch no_hold

ARBITER_SET_no_resequence    := LATCH=false BACKSTOP=false LONG_JUMP=true
ARBITER_EXPECT_no_resequence := deadlock

ARBITER_SET_no_latch         := LATCH=false
ARBITER_EXPECT_no_latch      := message of a new numbering without a gap marker

ARBITER_SET_no_hold          := HOLD_OTHER=false
ARBITER_EXPECT_no_hold       := message of the old numbering after the restart

arbiter-variants: $(addprefix arbiter-variant-,$(ARBITER_VARIANTS))

# One thread keeps the breadth-first trace the shortest one.
arbiter-variant-%:
	mkdir -p $(BUILD)
	cp arbiter.m $(BUILD)/arbiter_$*.m
	for setting in $(ARBITER_SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  ! grep -q "^  $$name *: *$$value;" arbiter.m || exit 1; \
	  sed -i "s/^\(  $$name *: *\)[a-z0-9]*;/\1$$value;/" $(BUILD)/arbiter_$*.m; \
	  grep -q "^  $$name *: *$$value;" $(BUILD)/arbiter_$*.m || exit 1; \
	done
	$(RUMUR) --deadlock-detection stuck --threads 1 \
	  --output $(BUILD)/arbiter_$*.c $(BUILD)/arbiter_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/arbiter_$* $(BUILD)/arbiter_$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/arbiter_$* > $(BUILD)/arbiter_$*.log 2>&1; \
	  status=$$?; test $$status -ne 0 -a $$status -ne 124 || exit 1
	grep -A2 'error trace for the error' $(BUILD)/arbiter_$*.log | tail -n 1 \
	  | grep -q '$(ARBITER_EXPECT_$*)' \
	  || { echo "arbiter_$*: no counterexample for '$(ARBITER_EXPECT_$*)'"; exit 1; }
	grep -A2 'error trace for the error' $(BUILD)/arbiter_$*.log | tail -n 1

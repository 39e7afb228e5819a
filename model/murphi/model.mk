# ----------------------------------------------------------------------------
# model.mk
# Murphi runs of the interlock and bypass model
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi/exu_pipeline.m
MODEL_BUILD   := build/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ============================================================================
# Runs
# ============================================================================
# Each run overrides constants of the model. A run expected to fail names the
# assertion it must stop on, so a crash, a time-out or another error fails it.

MODEL_RUNS := chain pair chain_any_order pair_any_order old_contract early_load spec_only \
              break_order break_order_limit early_reuse younger_producer

chain_SET              :=
chain_EXPECT           := pass
pair_SET               := TAGS=2 MAX_OPS=5 SOURCES=2
pair_EXPECT            := pass
chain_any_order_SET    := OLD_CONTRACT=true CHECK_TIMING=false
chain_any_order_EXPECT := pass
pair_any_order_SET     := TAGS=2 MAX_OPS=5 SOURCES=2 OLD_CONTRACT=true CHECK_TIMING=false HOLD_LIMIT=3
pair_any_order_EXPECT  := pass
old_contract_SET       := TAGS=2 MAX_OPS=5 SOURCES=2 OLD_CONTRACT=true
old_contract_EXPECT    := operation held twice
early_load_SET         := TAGS=2 MAX_OPS=5 SOURCES=2 LOAD_LEAD=3
early_load_EXPECT      := stale operand
spec_only_SET          := TAGS=2 MAX_OPS=5 SOURCES=2 SPEC_ONLY=true
spec_only_EXPECT       := hold not predicted

# At the default size the longest hold with dependents accepted at any edge
# lasts five cycles. A limit of 6 is never reached and one of 5 is.
break_order_SET          := OLD_CONTRACT=true CHECK_TIMING=false BREAK_ORDER=true HOLD_LIMIT=6
break_order_EXPECT       := pass
break_order_limit_SET    := OLD_CONTRACT=true CHECK_TIMING=false BREAK_ORDER=true HOLD_LIMIT=5
break_order_limit_EXPECT := hold reached the limit
early_reuse_SET          := TAGS=2 MAX_OPS=5 OLD_CONTRACT=true CHECK_TIMING=false BREAK_ORDER=true \
                            EARLY_REUSE=true HOLD_LIMIT=6
early_reuse_EXPECT       := pass

# A new producer behind the old one in its cluster, with a reader of the old
# value held in another cluster, is younger than the reader and must never
# hold it.
younger_producer_SET     := TAGS=2 MAX_OPS=5 OLD_CONTRACT=true CHECK_TIMING=false BREAK_ORDER=true \
                            EARLY_REUSE=true REUSE_IN_R=true HOLD_LIMIT=6
younger_producer_EXPECT  := pass

# ============================================================================
# Targets
# ============================================================================

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: $(words $(MODEL_RUNS)) runs ended as expected"

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	@command -v $(RUMUR) > /dev/null || { echo "model-$*: $(RUMUR) not found and could not be installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE) $(MODEL_BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_BUILD)/$*.m || { echo "model-$*: constant $$name not set"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ "$($*_EXPECT)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model-$*: pass, $$explored"; \
	  else \
	    echo "model-$*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	    grep -E 'failed|not hit|deadlock|liveness' $(MODEL_BUILD)/$*.log | head -5; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q '1 error(s) found' $(MODEL_BUILD)/$*.log && \
	     grep -q 'Assertion failed: .*: $($*_EXPECT)$$' $(MODEL_BUILD)/$*.log; then \
	    echo "model-$*: failed as expected on \"$($*_EXPECT)\", $$explored"; \
	  else \
	    echo "model-$*: FAIL, expected to stop on \"$($*_EXPECT)\" (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	    exit 1; \
	  fi; \
	fi

# ============================================================================
# Makefile             build and run the Murphi protocol models
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 2
LIMIT   ?= 600
RUMUR   ?= rumur
CC      ?= cc

MODELS  := handshake handshake-two-resets pipeline

# The second handshake run takes two core resets and a CONTROL clear between
# them. It leaves out the management reset to stay within the time limit.
TWO_RESETS := CORE_RESETS:2 CONTROLS:2 MGMT_RESETS:0

# Each entry names a model, a switch set to false, and the failure expected.
COUNTEREXAMPLES := \
  handshake:FIX_ACK_GATE:acknowledged.without.a.status \
  handshake:FIX_LOCK:command.ran.after.a.core.reset \
  handshake:LOCK_IN_ORDER:core.not.locked.on.a.reset \
  handshake:SEEN_FROM_CORE:core.not.locked.on.a.reset \
  handshake:CLOCK_RUNS_TO_CLEAR:core.not.locked \
  pipeline:DRAIN_SET_POINTER:next-hop.macro.accessed.twice

.PHONY: all model counterexamples clean
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $< -o $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $< -o $@

$(BUILD)/handshake-two-resets.m: handshake.m
	mkdir -p $(BUILD)
	cp $< $@.tmp
	@for size in $(TWO_RESETS); do \
	  name=$${size%%:*}; value=$${size#*:}; \
	  sed -i "s/^\( *$$name *: *\)[0-9]*;/\1$$value;/" $@.tmp; \
	  grep -q "^ *$$name *: *$$value;" $@.tmp || { echo "$$name not found in $<"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 $< -o $@ -lpthread

# A run that times out or finds an error fails the target.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@

# Every switch turned off must make its model fail with the expected message.
counterexamples:
	mkdir -p $(BUILD)
	@for case in $(COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(BUILD)/$$model-no-$$switch; \
	  sed "s/^\( *$$switch *: *\)true/\1false/" $$model.m > $$name.m; \
	  grep -q "$$switch *: *false" $$name.m || { echo "$$switch not found in $$model.m"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) $$name.m -o $$name.c && \
	  $(CC) -O2 -mcx16 $$name.c -o $$name.bin -lpthread || exit 1; \
	  if timeout $(LIMIT) $$name.bin > $$name.log 2>&1; then \
	    echo "$$model without $$switch: no error found"; exit 1; fi; \
	  grep -Eq "$$expect" $$name.log || { echo "$$model without $$switch: unexpected result"; tail -20 $$name.log; exit 1; }; \
	  echo "$$model without $$switch: $$(grep -A2 'error trace for' $$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)

# ============================================================================
# Makefile             build and run the Murphi protocol models
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc

MODELS  := handshake handshake-two-resets handshake-clock-stop pipeline \
           pipeline-miss pipeline-miss-table handshake-liveness \
           handshake-two-commands-liveness handshake-two-resets-liveness \
           pipeline-liveness pipeline-miss-liveness

# The second handshake run takes two core resets and a CONTROL clear between
# them. It leaves out the management reset to stay within the time limit.
TWO_RESETS := CORE_RESETS:2 CONTROLS:2 MGMT_RESETS:0

# The third lets clk stop again before the CORE_RESET clear, with one command
# to stay within the time limit.
CLOCK_STOP := CLOCK_RUNS_TO_CLEAR:false COMMANDS:1

# Rumur proves liveness after the search on one thread, so the liveness runs
# are smaller than the safety runs. A second clk stop only adds behaviour, so
# the two-command run keeps it.
LIVENESS              := CHECK_LIVENESS:true COMMANDS:1
TWO_COMMANDS_LIVENESS := CHECK_LIVENESS:true COMMANDS:2 MGMT_RESETS:0 CLOCK_RUNS_TO_CLEAR:false
TWO_RESETS_LIVENESS   := CHECK_LIVENESS:true $(TWO_RESETS) COMMANDS:1

# No transition of the pipeline depends on a pointer value, so one is enough
PIPELINE_LIVENESS     := CHECK_LIVENESS:true POINTERS:1

# The miss runs add SET_POINTER and READ with ENTRY 1023. These change neither
# the table nor key_ready and never run beside another command, so the table
# commands only decide which keys miss. The first run takes two of them, for a
# change away from a value already set and a READ after a SET_POINTER, with
# one table command. The second takes one with two table commands, so that a
# DELETE or a second entry meets a miss pointer other than 0. With two of each
# the run did not finish in five minutes.
PIPELINE_MISS          := MISS_COMMANDS:2 COMMANDS:1
PIPELINE_MISS_TABLE    := MISS_COMMANDS:1 COMMANDS:2
PIPELINE_MISS_LIVENESS := CHECK_LIVENESS:true POINTERS:1 $(PIPELINE_MISS)

# Without FIX_ACCESS_GATE a COMMAND write taken in reset fails the handshake
# model long before a CONTROL write can, so the CONTROL write is shown on a
# copy without COMMAND writes. The copy is run for counterexamples only.
CONTROL_ONLY := COMMANDS:0

# Each entry names a model or run, the switches set to false (joined by +),
# and the failure expected. With SEEN_AFTER_LOCK the model also passes without
# LOCK_IN_ORDER, and SEEN_FROM_CORE acts only with SEEN_AFTER_LOCK off.
# Without FIX_PENDING_ABORT only the liveness property fails. Without
# MISS_AT_FINISH the miss pointer loads at the capture.
COUNTEREXAMPLES := \
  handshake:FIX_ACK_GATE:acknowledged.without.a.status \
  handshake:FIX_ACCESS_GATE:no.command.from.a.request.sampled.in.reset \
  handshake-control-only:FIX_ACCESS_GATE:CONTROL.write.sampled.in.reset.cleared.CORE_RESET \
  handshake:FIX_LOCK:command.ran.after.a.core.reset \
  handshake:LOCK_IN_ORDER+SEEN_AFTER_LOCK:core.not.locked.on.a.reset \
  handshake:SEEN_AFTER_LOCK+SEEN_FROM_CORE:core.not.locked.on.a.reset \
  handshake:SEEN_AFTER_LOCK+CLOCK_RUNS_TO_CLEAR:core.not.locked \
  pipeline:DRAIN_SET_POINTER:next-hop.macro.accessed.twice \
  pipeline-miss:MISS_AT_FINISH:miss.returned.a.miss.pointer.its.key.may.not.see \
  handshake-two-commands-liveness:CORE_FINISHES:every.command.ends..violated \
  handshake-two-commands-liveness:FIX_PENDING_ABORT:every.command.ends..violated \
  pipeline-liveness:COLUMN_WRITE_ENDS:every.command.ends..violated \
  pipeline-liveness:LAST_KEY_KEPT:every.accepted.key.returns.a.result..violated

.PHONY: all model counterexamples clean
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $< -o $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $< -o $@

$(BUILD)/handshake-two-resets.m:            SIZES = $(TWO_RESETS)
$(BUILD)/handshake-clock-stop.m:            SIZES = $(CLOCK_STOP)
$(BUILD)/handshake-liveness.m:              SIZES = $(LIVENESS)
$(BUILD)/handshake-two-commands-liveness.m: SIZES = $(TWO_COMMANDS_LIVENESS)
$(BUILD)/handshake-two-resets-liveness.m:   SIZES = $(TWO_RESETS_LIVENESS)
$(BUILD)/handshake-control-only.m:          SIZES = $(CONTROL_ONLY)
$(BUILD)/pipeline-liveness.m:               SIZES = $(PIPELINE_LIVENESS)
$(BUILD)/pipeline-miss.m:                   SIZES = $(PIPELINE_MISS)
$(BUILD)/pipeline-miss-table.m:             SIZES = $(PIPELINE_MISS_TABLE)
$(BUILD)/pipeline-miss-liveness.m:          SIZES = $(PIPELINE_MISS_LIVENESS)

define resize
mkdir -p $(BUILD)
cp $< $@.tmp
@for size in $(SIZES); do \
  name=$${size%%:*}; value=$${size#*:}; \
  sed -i "s/^\( *$$name *: *\)[0-9a-z]*;/\1$$value;/" $@.tmp; \
  grep -q "^ *$$name *: *$$value;" $@.tmp || { echo "$$name not found in $<"; exit 1; }; \
done
mv $@.tmp $@
endef

$(BUILD)/handshake-%.m: handshake.m
	$(resize)

$(BUILD)/pipeline-%.m: pipeline.m
	$(resize)

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 $< -o $@ -lpthread

# A run that times out or finds an error fails the target.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@

# Every switch turned off must make its model fail with the expected message.
# A liveness failure prints no error trace header, only the property.
counterexamples: $(BUILD)/handshake-two-commands-liveness.m $(BUILD)/pipeline-liveness.m \
                 $(BUILD)/pipeline-miss.m $(BUILD)/handshake-control-only.m
	mkdir -p $(BUILD)
	@for case in $(COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(BUILD)/$$model-no-$$(echo $$switch | tr + -); \
	  source=$$model.m; [ -f $$source ] || source=$(BUILD)/$$model.m; \
	  cp $$source $$name.m; \
	  for one in $$(echo $$switch | tr + ' '); do \
	    sed -i "s/^\( *$$one *: *\)true/\1false/" $$name.m; \
	    grep -q "^ *$$one *: *false" $$name.m || { echo "$$one not found in $$model.m"; exit 1; }; \
	  done; \
	  $(RUMUR) --threads $(THREADS) $$name.m -o $$name.c && \
	  $(CC) -O2 -mcx16 $$name.c -o $$name.bin -lpthread || exit 1; \
	  if timeout $(LIMIT) $$name.bin > $$name.log 2>&1; then \
	    echo "$$model without $$switch: no error found"; exit 1; fi; \
	  grep -Eq "$$expect" $$name.log || { echo "$$model without $$switch: unexpected result"; tail -20 $$name.log; exit 1; }; \
	  message=$$(grep -A2 'error trace for' $$name.log | tail -1); \
	  [ -n "$$message" ] || message=$$(grep -m1 'liveness property' $$name.log); \
	  echo "$$model without $$switch: $$(echo "$$message" | sed 's/^[[:space:]]*//; s/:$$//')"; \
	done

clean:
	rm -rf $(BUILD)

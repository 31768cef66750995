# ------------------------------------------------------------------
# Makefile: Murphi models of host write and copy order
# ------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= $(abspath ../../build/model)
RUMUR       ?= rumur
CC          := cc
THREADS     ?= 2
TIME_LIMIT  ?= 300

RUMUR_FLAGS := --threads $(THREADS) --symmetry-reduction off \
               --deadlock-detection stuck --colour off
C_FLAGS     := -O2 -mcx16

# ------------------------------------------------------------------
# Checks and their constant settings
# ------------------------------------------------------------------

CHECKS  := messages messages_3stripes pipeline
PLANTED := messages_pointer_every_done messages_buffer_reuse \
           messages_check_held_write messages_done_dropped \
           pipeline_dr01 pipeline_dr02 pipeline_check_held_write

messages.source                    := messages.m
messages.settings                  :=
messages_3stripes.source           := messages.m
messages_3stripes.settings         := STRIPES=3 WRITES_PER_STRIPE=1 HOST_READS=false

messages_pointer_every_done.source   := messages.m
messages_pointer_every_done.settings := FAULT=1
messages_buffer_reuse.source         := messages.m
messages_buffer_reuse.settings       := FAULT=2
messages_check_held_write.source     := messages.m
messages_check_held_write.settings   := FAULT=3
messages_done_dropped.source         := messages.m
messages_done_dropped.settings       := FAULT=4

pipeline.source                    := pipeline.m
pipeline.settings                  :=
pipeline_dr01.source               := pipeline.m
pipeline_dr01.settings             := FAULT=1
pipeline_dr02.source               := pipeline.m
pipeline_dr02.settings             := FAULT=2
pipeline_check_held_write.source   := pipeline.m
pipeline_check_held_write.settings := FAULT=3

.PHONY: all planted tools clean $(CHECKS) $(PLANTED)

all: $(CHECKS)

planted: $(PLANTED)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------
# Model variants
# ------------------------------------------------------------------

# A setting replaces the value of one constant. A setting that matches no
# constant stops the build, so that a renamed constant cannot pass silently.
define variant
$(BUILD)/$(1).m: $($(1).source) Makefile | $(BUILD)
	cp $($(1).source) $$@.tmp
	for setting in $($(1).settings); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i -E "s/^(  $$$$name +: ).*;/\1$$$$value;/" $$@.tmp; \
	  grep -Eq "^  $$$$name +: $$$$value;" $$@.tmp \
	    || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	mv $$@.tmp $$@
endef

$(foreach name,$(CHECKS) $(PLANTED),$(eval $(call variant,$(name))))

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(C_FLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Every run is timed. A check passes only with exit 0 and the verifier's own
# "No error found" line. A planted fault passes only when the verifier
# reports an error, not when it runs out of time.
$(CHECKS): %: $(BUILD)/%.bin
	@start=$$SECONDS; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$((SECONDS - start)); \
	summary=$$(grep -E 'states, [0-9]+ rules fired' $(BUILD)/$@.log | tail -1 | sed -E 's/^\s+//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, over $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: FAIL, $$summary"; \
	  grep -E -m3 'Assertion failed|invariant .* failed|liveness property|deadlock|not hit|error:' $(BUILD)/$@.log; \
	  echo "trace in $(BUILD)/$@.log"; exit 1; \
	else \
	  echo "$@: pass, $$summary ($$seconds s wall)"; \
	fi

$(PLANTED): %: $(BUILD)/%.bin
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	found=$$(grep -E -m1 'Assertion failed|invariant .* failed|liveness property|deadlock' $(BUILD)/$@.log | sed -E 's/^\s+//'); \
	if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	  echo "$@: fails as expected, $$found"; \
	else \
	  echo "$@: FAIL, the planted fault was not found (exit $$status)"; exit 1; \
	fi

clean:
	rm -f $(foreach name,$(CHECKS) $(PLANTED),$(BUILD)/$(name).m $(BUILD)/$(name).c \
	      $(BUILD)/$(name).bin $(BUILD)/$(name).log)

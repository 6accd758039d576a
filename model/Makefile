# ============================================================================
# Makefile : write-buffer protocol models and performance model
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= cc
PYTHON  ?= python3
SEED    ?= 1

RUMUR_FLAGS = -q --threads $(THREADS)
CFLAGS      = -O2 -mcx16
MODELS      = wb_messages tag_pipeline

.PHONY: all perf evidence clean $(MODELS)

all: $(MODELS)

# ----------------------------------------------------------------------------
# Model checking
# ----------------------------------------------------------------------------

# The message model's finished run has a self-loop, so a stuck state is a
# deadlock. The pipeline model always has an idle cycle, so only a state whose
# every successor is itself counts.
wb_messages:  DEADLOCK = stuck
tag_pipeline: DEADLOCK = stuttering

$(MODELS): %: $(CURDIR)/%.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK) -o $(BUILD)/$@.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	cd $(BUILD) && ./$@ > $@.log 2>&1; \
	  status=$$?; grep -A2 "^State Space" $@.log | tail -1; exit $$status

# ----------------------------------------------------------------------------
# Variants that must fail
# ----------------------------------------------------------------------------

# Each variant must end with its own message, which shows that the check
# can fail. One thread keeps the search breadth-first, so the shortest
# counterexample, and its message, are the same on every run.
# Arguments: name, model, deadlock mode, sed edits, message.
define variant
	sed $(4) $(CURDIR)/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) -q --threads 1 --deadlock-detection $(3) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	cd $(BUILD) && ./$(1) > $(1).log 2>&1; test $$? -ne 0
	grep -q "$(strip $(5))" $(BUILD)/$(1).log && echo "$(1): $(strip $(5))"
endef

evidence: | $(BUILD)
	$(call variant,no_forward,tag_pipeline,stuttering,\
	  -e 's/FORWARD    : true/FORWARD    : false/',\
	  no two valid lines hold one tag)
	$(call variant,no_victim_guard,tag_pipeline,stuttering,\
	  -e 's/GUARD_NOW  : true/GUARD_NOW  : false/',\
	  grant write meets eviction read)
	$(call variant,full_line_first,wb_messages,stuck,\
	  -e 's/VARIANT    : 0/VARIANT    : 1/',\
	  line leaves out of allocation order)
	$(call variant,hit_valid_word,wb_messages,stuck,\
	  -e 's/VARIANT    : 0/VARIANT    : 2/',\
	  word overwritten)

# ----------------------------------------------------------------------------
# Performance model
# ----------------------------------------------------------------------------

perf:
	$(PYTHON) $(CURDIR)/perf_model.py --seed $(SEED)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

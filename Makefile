# ============================================================================
# Makefile : lint, bench, models, sign-off checks and CI
# ============================================================================

SHELL       := bash

LEVELS      := lane_group stack_vpu
TOP         := stack_vpu
BENCH_TOP   := tb_stack_vpu
THREADS     ?= 8

RTL         := $(sort $(wildcard rtl/*.v))
MODELS      := $(sort $(wildcard models/*.v))
BENCH_FILES := $(sort $(wildcard tb/*.sv))
BENCH_INC   := tests/cases/fp_vectors

# build/ is normally a link to a cache disk. Make it a plain folder on a fresh
# checkout, and recreate the target of a dangling link.
BUILD := build
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink -f $(BUILD))"; elif [ ! -d $(BUILD) ]; then mkdir -p $(BUILD); fi)

.PHONY: all lint bench bench-verilator model check-lock ci clean-bench \
        $(addprefix check-lock-,$(LEVELS))

all: lint check-lock

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Unused bits (ignored opcode fields, hclk and scan pins kept for the flow) and
# deliberately open pins are expected, so those warnings are off.
LINT_FLAGS := -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

lint:
	verilator --lint-only $(LINT_FLAGS) --top-module $(TOP) $(RTL) $(MODELS)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The runs are the ones that sign-off uses, read from the design file. A run
# passes on a last line of BENCH PASS before the simulator's own summary lines.
# The flow include adds the simulator's runs of the same list to bench.
BENCH_DIR  := $(BUILD)/bench
BENCH_BIN  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_RUNS  = python3 -c 'import json; print("\n".join(json.load(open("designs/$(TOP).json"))["bench"]["plusargs"]))'
CORE_PERIOD = python3 -c 'import json; print(json.load(open("designs/$(TOP).json"))["clocks"][0]["period_ns"])'

bench: bench-verilator

$(BENCH_BIN): $(RTL) $(MODELS) $(BENCH_FILES) $(wildcard $(BENCH_INC)/*)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -I$(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	    $(RTL) $(MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(BENCH_BIN)
	$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
	period=$$($(CORE_PERIOD)); \
	failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/verilator.$$name.log; \
	    if $(BENCH_BIN) $$run +period_ns=$$period > $$log 2>&1 \
	        && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	        && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' -e 'Assertion failed' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name (see $$log)"; \
	        failed=1; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

clean-bench:
	rm -rf $(BENCH_DIR)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Sign-off checks on the sources
# ----------------------------------------------------------------------------
check-lock: $(addprefix check-lock-,$(LEVELS))

$(addprefix check-lock-,$(LEVELS)): check-lock-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/check/$*

# ----------------------------------------------------------------------------
# Tool flow
# ----------------------------------------------------------------------------
# The flow include adds synthesis, placement and its checks, and appends its
# steps to CI_STEPS.
CI_STEPS := lint $(addprefix check-lock-,$(LEVELS))

-include tools/tools.mk

# ----------------------------------------------------------------------------
# Early sign-off on the placed layouts
# ----------------------------------------------------------------------------
# Constraints in every mode and corner and the tap rule, on each level's
# placed DEF. Each run has its own output folder, which sign-off empties.
.PHONY: $(addprefix early-,$(LEVELS))
define early_rule
early-$(1): $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def -j $(THREADS) --out $(BUILD)/early/$(1)
endef
$(foreach l,$(LEVELS),$(eval $(call early_rule,$(l))))

CI_STEPS += $(addprefix early-,$(LEVELS))

ifeq ($(wildcard tools/tools.mk),)
CI_STEPS += flow-steps
.PHONY: flow-steps
flow-steps:
	@echo "tools/tools.mk is missing, so the flow cannot run"
	@exit 1
endif

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Every step runs even after a failure, and the result file feeds the count
# that .ci/run prints.
CI_RESULTS := $(BUILD)/ci/results.txt

ci:
	mkdir -p $(dir $(CI_RESULTS))
	: > $(CI_RESULTS)
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS $$step" >> $(CI_RESULTS); \
	    else \
	        echo "FAIL $$step" >> $(CI_RESULTS); \
	    fi; \
	done
	cat $(CI_RESULTS)
	if grep -q '^FAIL' $(CI_RESULTS); then exit 1; fi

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
# Bench bad-input case
# ----------------------------------------------------------------------------
# An AHB slave that takes the address in the data phase must fail the regs run.
BAD_AHB_DIR := $(BUILD)/bench_bad/ahb_data_phase_address

.PHONY: bench-bad-ahb
bench-bad-ahb:
	rm -rf $(BAD_AHB_DIR)
	mkdir -p $(BAD_AHB_DIR)
	cp -r rtl $(BAD_AHB_DIR)/
	patch -s -d $(BAD_AHB_DIR) -p1 < tests/cases/bench/ahb_slave_data_phase_address.patch
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -I$(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(BAD_AHB_DIR)/verilator \
	    $(BAD_AHB_DIR)/rtl/*.v $(MODELS) $(BENCH_FILES) > $(BAD_AHB_DIR)/verilator.log 2>&1
	-$(BAD_AHB_DIR)/verilator/V$(BENCH_TOP) +test=regs +period_ns=$$($(CORE_PERIOD)) > $(BAD_AHB_DIR)/regs.log 2>&1
	grep -q '^BENCH FAIL: .*back to back' $(BAD_AHB_DIR)/regs.log

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------
# Partition mutants 20 and 29 against the fused-add pair, outside CI. A mutant
# that the bench catches must fail the same proof.
.PHONY: formal-mutants
formal-mutants:
	tests/formal/adder_proof.sh round_near_path > $(BUILD)/formal_round_near_path.log 2>&1
	tests/formal/adder_proof.sh lzc_count_8 > $(BUILD)/formal_lzc_count_8.log 2>&1
	! tests/formal/adder_proof.sh round_underflow > $(BUILD)/formal_round_underflow.log 2>&1
	grep -q 'DONE (FAIL' $(BUILD)/formal_round_underflow.log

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
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/check/$*

# ----------------------------------------------------------------------------
# Tool flow
# ----------------------------------------------------------------------------
# The flow include adds synthesis, placement and its checks, and appends its
# steps to CI_STEPS.
CI_STEPS := lint $(addprefix check-lock-,$(LEVELS)) bench-bad-ahb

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

# ----------------------------------------------------------------------------
# Routed layouts against the open items
# ----------------------------------------------------------------------------
# A router violation or a negative slack of the flow fails, unless
# signoff/pending lists it.
.PHONY: $(addprefix check-route-,$(LEVELS)) check-route-faults
define route_rule
check-route-$(1): $(BUILD)/$(1)/layout/final.odb scripts/check_route.py
	python3 scripts/check_route.py $(1) $(BUILD)/$(1)/reports signoff/pending
endef
$(foreach l,$(LEVELS),$(eval $(call route_rule,$(l))))

ROUTE_CASES := tests/cases/route
check-route-faults: scripts/check_route.py
	mkdir -p $(BUILD)/route_faults
	python3 scripts/check_route.py lane_group $(ROUTE_CASES)/clean $(ROUTE_CASES)/clean/pending
	! python3 scripts/check_route.py lane_group $(ROUTE_CASES)/dirty $(ROUTE_CASES)/clean/pending > $(BUILD)/route_faults/dirty.log
	grep -q '^FAIL  lane_group router violations 1,' $(BUILD)/route_faults/dirty.log
	! python3 scripts/check_route.py lane_group $(ROUTE_CASES)/late $(ROUTE_CASES)/clean/pending > $(BUILD)/route_faults/late.log
	grep -q '^FAIL  lane_group negative slack' $(BUILD)/route_faults/late.log
	python3 scripts/check_route.py lane_group $(ROUTE_CASES)/late $(ROUTE_CASES)/late/pending > $(BUILD)/route_faults/listed.log
	grep -q '^OPEN  lane_group negative slack' $(BUILD)/route_faults/listed.log
	! python3 scripts/check_route.py lane_group $(ROUTE_CASES)/broken $(ROUTE_CASES)/clean/pending > $(BUILD)/route_faults/broken.log
	grep -q '^FAIL  lane_group reports: no worst slack min' $(BUILD)/route_faults/broken.log

CI_STEPS += check-route-faults $(addprefix check-route-,$(LEVELS))

# ----------------------------------------------------------------------------
# Power sources and the IR sum
# ----------------------------------------------------------------------------
# The committed source lists must match the grids of the floorplans. The sum
# of the levels' drops is taken from the two whole sign-off runs.
.PHONY: power-sources check-power-sources ir-sum check-ir-sum-faults
SOURCE_DEFS := $(BUILD)/stack_vpu/floorplan.def $(BUILD)/lane_group/floorplan.def

power-sources: $(BUILD)/stack_vpu/floorplan.odb $(BUILD)/lane_group/floorplan.odb
	python3 scripts/power_sources.py $(SOURCE_DEFS)

check-power-sources: $(BUILD)/stack_vpu/floorplan.odb $(BUILD)/lane_group/floorplan.odb
	mkdir -p $(BUILD)/ir
	python3 scripts/power_sources.py --check $(SOURCE_DEFS)
	python3 scripts/power_sources.py tests/cases/ir/uneven_top.def tests/cases/ir/uneven_partition.def --top-out $(BUILD)/ir/uneven_top.toml --partition-out $(BUILD)/ir/uneven_partition.toml > $(BUILD)/ir/uneven.log
	grep -q '^VDD: fed as u_group1 is, 1 points' $(BUILD)/ir/uneven.log
	! python3 scripts/power_sources.py --check tests/cases/ir/unfed_top.def tests/cases/ir/uneven_partition.def > $(BUILD)/ir/unfed.log
	grep -q 'no M7 via lands on a VDD pin of lane_group' $(BUILD)/ir/unfed.log

ir-sum:
	python3 scripts/ir_sum.py $(BUILD)/signoff/lane_group $(BUILD)/signoff/stack_vpu

IR_CASES := tests/cases/ir
check-ir-sum-faults:
	mkdir -p $(BUILD)/ir
	python3 scripts/ir_sum.py $(IR_CASES)/within/lane_group.json $(IR_CASES)/within/stack_vpu.json > $(BUILD)/ir/within.log
	! python3 scripts/ir_sum.py $(IR_CASES)/over/lane_group.json $(IR_CASES)/over/stack_vpu.json > $(BUILD)/ir/over.log
	grep -q '^FAIL  VDD  3.400% of the supply' $(BUILD)/ir/over.log
	grep -q 'top 2.000%, over its 1.5% share' $(BUILD)/ir/over.log
	! python3 scripts/ir_sum.py $(IR_CASES)/missing_rail/lane_group.json $(IR_CASES)/missing_rail/stack_vpu.json > $(BUILD)/ir/missing_rail.log
	grep -q 'stack_vpu.json: no drop for VSS' $(BUILD)/ir/missing_rail.log
	! python3 scripts/ir_sum.py $(IR_CASES)/unparsed/lane_group.json $(IR_CASES)/unparsed/stack_vpu.json > $(BUILD)/ir/unparsed.log
	grep -q 'drop/VSS has no drop' $(BUILD)/ir/unparsed.log
	! python3 scripts/ir_sum.py $(BUILD)/ir/absent $(IR_CASES)/within/stack_vpu.json > $(BUILD)/ir/absent.log
	grep -q 'absent: No such file' $(BUILD)/ir/absent.log

CI_STEPS += check-ir-sum-faults check-power-sources

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The top's GDS takes in the partition's, so the partition is streamed first.
$(BUILD)/%/layout/final.gds: $(BUILD)/%/layout/final.odb flow/gds.py
	LEVEL=$* FLOW_HOME=$(FLOW_HOME) python3 flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -n 5 $(BUILD)/$*/gds.log; exit 1; }

$(BUILD)/stack_vpu/layout/final.gds: $(BUILD)/lane_group/layout/final.gds

.PHONY: $(addprefix gds-,$(LEVELS))
$(foreach l,$(LEVELS),$(eval gds-$(l): $(BUILD)/$(l)/layout/final.gds))

# The merge must stop on a lost via and on a cell without a layout.
GDS_FAULTS := $(BUILD)/gds_faults
.PHONY: check-gds-faults
check-gds-faults: flow/gds.py $(wildcard tests/cases/gds/*.def)
	for case in lost_via unknown_cell; do \
	    mkdir -p $(GDS_FAULTS)/$$case/layout; \
	    cp tests/cases/gds/lane_group_$$case.def $(GDS_FAULTS)/$$case/layout/final.def; \
	done
	! LEVEL=lane_group FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(GDS_FAULTS)/lost_via python3 flow/gds.py > $(GDS_FAULTS)/lost_via.log 2>&1
	grep -q '^FAIL  vias lost in the GDS: VIA12_MISSING (1)' $(GDS_FAULTS)/lost_via.log
	! LEVEL=lane_group FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(GDS_FAULTS)/unknown_cell python3 flow/gds.py > $(GDS_FAULTS)/unknown_cell.log 2>&1
	grep -q '^FAIL  cells without a layout (1): INVx9_ASAP7_75t_R' $(GDS_FAULTS)/unknown_cell.log

CI_STEPS += check-gds-faults $(addsuffix /layout/final.gds,$(addprefix $(BUILD)/,$(LEVELS)))

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Outside CI. Every level is built from the checkout to GDS, the sign-off
# command runs on each in turn, then the project's own scripts. Every step
# runs even after a failure, and the summary names the ones that failed.
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_OUT)/results.txt
SIGNOFF_JOBS    ?= 4
OWN_CHECKS      := $(addprefix check-route-,$(LEVELS)) $(addprefix check-layout-,$(LEVELS)) \
                   scan-shift-lane_group scan-shift-stack_vpu flat-timing flat-timing-faults ir-sum

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/layout/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	    status=$$?; tail -n 1 $(SIGNOFF_OUT)/$*.log; exit $$status

signoff: $(addsuffix /layout/final.gds,$(addprefix $(BUILD)/,$(LEVELS)))
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_RESULTS)
	for step in $(addprefix signoff-,$(LEVELS)) $(OWN_CHECKS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS $$step" >> $(SIGNOFF_RESULTS); \
	    else \
	        echo "FAIL $$step" >> $(SIGNOFF_RESULTS); \
	    fi; \
	done
	cat $(SIGNOFF_RESULTS)
	if grep -q '^FAIL' $(SIGNOFF_RESULTS); then exit 1; fi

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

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
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join("+define+" + name for name in json.load(open("designs/$(TOP).json"))["bench"].get("defines", [])))')
LANE_DEFINES  := $(shell python3 -c 'import json; print(" ".join("+define+" + name for name in json.load(open("designs/lane_group.json"))["bench"].get("defines", [])))')

bench: bench-verilator

$(BENCH_BIN): $(RTL) $(MODELS) $(BENCH_FILES) $(wildcard $(BENCH_INC)/*) designs/$(TOP).json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique $(BENCH_DEFINES) \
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

# A drain that sends the newer of two held lines first must fail the
# scoreboard's allocation-order check in the backpressure run.
BAD_ORDER_DIR := $(BUILD)/bench_bad/drain_skid_newest_first

.PHONY: bench-bad-order
bench-bad-order:
	rm -rf $(BAD_ORDER_DIR)
	mkdir -p $(BAD_ORDER_DIR)
	cp -r rtl $(BAD_ORDER_DIR)/
	patch -s -d $(BAD_ORDER_DIR) -p1 < tests/cases/bench/drain_skid_newest_first.patch
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -I$(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(BAD_ORDER_DIR)/verilator \
	    $(BAD_ORDER_DIR)/rtl/*.v $(MODELS) $(BENCH_FILES) > $(BAD_ORDER_DIR)/verilator.log 2>&1
	-$(BAD_ORDER_DIR)/verilator/V$(BENCH_TOP) +test=backpressure +period_ns=$$($(CORE_PERIOD)) > $(BAD_ORDER_DIR)/backpressure.log 2>&1
	grep -q '^BENCH FAIL: .*was allocated before line' $(BAD_ORDER_DIR)/backpressure.log

# A tag unit without the line reservation and the turn, whose allocation pick
# always starts at lane 0, must exceed the grant wait bound in the result
# path's unit testbench.
BAD_GRANT_DIR := $(BUILD)/bench_bad/tag_unit_fixed_priority

.PHONY: bench-bad-grant
bench-bad-grant:
	rm -rf $(BAD_GRANT_DIR)
	mkdir -p $(BAD_GRANT_DIR)
	cp -r rtl $(BAD_GRANT_DIR)/
	patch -s -d $(BAD_GRANT_DIR) -p1 < tests/cases/bench/tag_unit_fixed_priority.patch
	sed 's#^rtl/#$(BAD_GRANT_DIR)/rtl/#' tests/unit/result_path/result_path.f > $(BAD_GRANT_DIR)/files.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique +define+NO_RESERVATION \
	    --top-module tb_result_path -Mdir $(BAD_GRANT_DIR)/verilator \
	    -f $(BAD_GRANT_DIR)/files.f > $(BAD_GRANT_DIR)/verilator.log 2>&1
	-$(BAD_GRANT_DIR)/verilator/Vtb_result_path +seed=2 > $(BAD_GRANT_DIR)/result_path.log 2>&1
	grep -q 'Assertion failed.*waited [0-9]* cycles for a grant' $(BAD_GRANT_DIR)/result_path.log

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
# Each unit bench is built on its own and passes on exit 0 with its pass line
# and no error line in its log.
UNIT_DIR   := $(BUILD)/unit
UNIT_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
              --timescale 1ns/1ps --x-initial unique --x-assign unique
UNIT_RUNS  := unit-run-faults unit-lane unit-lane-math unit-result-path unit-fill-dist unit-op-input unit-reg-block

define unit_build
	rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)
	verilator $(UNIT_FLAGS) --top-module $(2) -f $(3) -Mdir $(UNIT_DIR)/$(1)/obj -o sim \
	    > $(UNIT_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$(1)/build.log; exit 1; }
endef

# One run: name, log name, pass line, then plusargs.
UNIT_RUN := scripts/unit_run.sh

.PHONY: unit $(UNIT_RUNS)
unit: $(UNIT_RUNS)

# The judge must fail a run that exits 0 without its pass line, and one that
# prints a failure after it.
.PHONY: unit-run-faults
unit-run-faults:
	rm -rf $(UNIT_DIR)/faults && mkdir -p $(UNIT_DIR)/faults/obj
	printf '#!/bin/sh\necho "checks: 10 passed, 1 failed"\n' > $(UNIT_DIR)/faults/obj/sim
	chmod +x $(UNIT_DIR)/faults/obj/sim
	! $(UNIT_RUN) $(UNIT_DIR)/faults no_pass_line 'checks: [0-9]* passed, 0 failed'
	printf '#!/bin/sh\necho "TB_OP_INPUT PASS"\necho "TB_OP_INPUT FAIL: 1 failures"\n' > $(UNIT_DIR)/faults/obj/sim
	! $(UNIT_RUN) $(UNIT_DIR)/faults fail_after_pass '^TB_OP_INPUT PASS'
	printf '#!/bin/sh\necho "TB_OP_INPUT PASS"\nexit 1\n' > $(UNIT_DIR)/faults/obj/sim
	! $(UNIT_RUN) $(UNIT_DIR)/faults nonzero_exit '^TB_OP_INPUT PASS'

unit-lane:
	$(call unit_build,$@,tb_lane_group,tests/unit/lane/files.f -I$(BENCH_INC) $(LANE_DEFINES))
	for test in mixed fp workload; do \
	    for seed in 1 2 3 4 5 6 7 8 9 10; do \
	        $(UNIT_RUN) $(UNIT_DIR)/$@ $${test}_$$seed '^BENCH PASS' +test=$$test +seed=$$seed || exit 1; \
	    done; \
	done

unit-lane-math:
	$(call unit_build,$@,tb_lane_math,tests/unit/lane_math/lane_math.f)
	python3 tests/unit/lane_math/gen_vectors.py --out $(UNIT_DIR)/$@ --seed 1 > $(UNIT_DIR)/$@/gen.log
	for set in directed random; do \
	    $(UNIT_RUN) $(UNIT_DIR)/$@ $$set 'checks: [0-9]* passed, 0 failed' +vectors=$(UNIT_DIR)/$@/$$set.hex || exit 1; \
	done

# The directed tests run after the random stages, and every run is judged
# before the target fails.
unit-result-path:
	$(call unit_build,$@,tb_result_path,tests/unit/result_path/result_path.f)
	status=0; \
	for seed in 1 2 3; do \
	    $(UNIT_RUN) $(UNIT_DIR)/$@ seed$$seed '^PASS tb_result_path' +seed=$$seed || status=1; \
	done; \
	for test in shared other; do \
	    $(UNIT_RUN) $(UNIT_DIR)/$@ $$test '^PASS tb_result_path' +test=$$test || status=1; \
	done; \
	exit $$status

unit-fill-dist:
	$(call unit_build,$@,tb_fill_dist,tests/unit/top/fill_dist.f)
	$(UNIT_RUN) $(UNIT_DIR)/$@ run '^TB_FILL_DIST PASS'

unit-op-input:
	$(call unit_build,$@,tb_op_input,tests/unit/top/op_input.f)
	$(UNIT_RUN) $(UNIT_DIR)/$@ run '^TB_OP_INPUT PASS'

unit-reg-block:
	$(call unit_build,$@,tb_reg_block,tests/unit/top/reg_block.f)
	$(UNIT_RUN) $(UNIT_DIR)/$@ run '^TB_REG_BLOCK PASS'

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
CI_STEPS := lint $(addprefix check-lock-,$(LEVELS)) bench-bad-ahb bench-bad-order bench-bad-grant $(UNIT_RUNS)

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
# Revision B
# ----------------------------------------------------------------------------
# The late changes are patches on a copy of the tracked files, so that
# revision A stays buildable from the checkout. A patch that needs fuzz or
# leaves a reject fails. The copy's build folder is a link to a sibling of
# the copy, so that a new copy keeps what was built in it.
ECO_PATCHES := eco/zero_count.patch eco/partial_flag.patch eco/revision_b_bench.patch eco/revision_b_constraints.patch
REV_B       := $(BUILD)/rev_b
REV_B_BUILD := $(BUILD)/rev_b_build

.PHONY: rev-b check-eco-faults
rev-b: $(ECO_PATCHES)
	rm -rf $(REV_B) && mkdir -p $(REV_B) $(REV_B_BUILD)
	ln -s ../$(notdir $(REV_B_BUILD)) $(REV_B)/build
	git ls-files -z | grep -zv '^build/' | xargs -0 tar -cf - | tar -xf - -C $(REV_B)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REV_B) < $$patch || exit 1; \
	done
	! find $(REV_B) -name '*.rej' | grep -q .

# A patch applied a second time must fail.
check-eco-faults: rev-b
	! patch -p1 --batch --forward --fuzz=0 --dry-run -d $(REV_B) < eco/zero_count.patch > $(BUILD)/eco_faults.log 2>&1
	grep -q 'previously applied' $(BUILD)/eco_faults.log

# The cones of the late changes are cut from the patched RTL's synthesis at
# the objects that each ports file binds to revision A's layout, and then
# mapped onto the spare masters (eco-cones-LEVEL).
ECO_CUTS    := $(BUILD)/eco_cones/cut
KIT_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(addprefix $(KIT_LIB)/,$(addsuffix .lib,fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256))

.PHONY: $(addprefix eco-cut-,$(LEVELS)) check-eco-cones-faults
$(addprefix eco-cut-,$(LEVELS)): eco-cut-%: rev-b scripts/eco_cones.py eco/cones/%.ports
	$(MAKE) -C $(REV_B) -f tools/tools.mk synth-$* THREADS=$(THREADS)
	python3 scripts/eco_cones.py eco/cones/$*.ports $(REV_B_BUILD)/$*/synth/synth.v $(ECO_CUTS) $(ECO_LIBERTY)

# The cut must fail on an input or a register that is no cut point, on a cone
# of more than 30 cells and on a synthesis name of revision A alone.
ECO_CONE_FAULTS := $(BUILD)/eco_cones/faults

check-eco-cones-faults: scripts/eco_cones.py $(wildcard tests/cases/eco/cones/*)
	rm -rf $(ECO_CONE_FAULTS)
	mkdir -p $(dir $(ECO_CONE_FAULTS))
	! python3 scripts/eco_cones.py tests/cases/eco/cones/bad_cones.ports tests/cases/eco/cones/bad_cones.v \
	    $(ECO_CONE_FAULTS) $(ECO_LIBERTY) > $(ECO_CONE_FAULTS).log 2>&1
	grep -q '^FAIL  stray_cone reaches the input stray, which is no cut point$$' $(ECO_CONE_FAULTS).log
	grep -q '^FAIL  register_cone reaches loose_register/QN .* a register or macro that is no cut point$$' $(ECO_CONE_FAULTS).log
	grep -q '^FAIL  chain_cone has more than 30 cells$$' $(ECO_CONE_FAULTS).log
	grep -q '^FAIL  reset_cone reset is bound to _0123_' $(ECO_CONE_FAULTS).log
	grep -q '^CONES FAILED$$' $(ECO_CONE_FAULTS).log
	test "$$(grep -c '^FAIL' $(ECO_CONE_FAULTS).log)" -eq 4
	test -f $(ECO_CONE_FAULTS)/good_cone.v

# The benches of revision B on its copy, the top's in both simulators
.PHONY: bench-rev-b check-rev-b-tests
bench-rev-b: rev-b
	$(MAKE) -C $(REV_B) bench unit-lane THREADS=$(THREADS)

# Every test that revision B adds must fail on the RTL of revision A.
REV_B_TESTS  := zero_rows partial_causes partial_clear flag_core_reset flag_fabric_reset
REV_B_ON_A   := $(BUILD)/bench_rev_b_on_a

check-rev-b-tests: $(RTL) $(MODELS) $(BENCH_FILES)
	mkdir -p $(REV_B_ON_A)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique +define+REVISION_B \
	    -I$(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(REV_B_ON_A)/verilator \
	    $(RTL) $(MODELS) $(BENCH_FILES) > $(REV_B_ON_A)/verilator.log 2>&1 \
	    || { tail -n 20 $(REV_B_ON_A)/verilator.log; exit 1; }
	period=$$($(CORE_PERIOD)); \
	passed=0; \
	for test in $(REV_B_TESTS); do \
	    log=$(REV_B_ON_A)/$$test.log; \
	    $(REV_B_ON_A)/verilator/V$(BENCH_TOP) +test=$$test +period_ns=$$period > $$log 2>&1; \
	    if grep -q 'BENCH FAIL' $$log && ! grep -q 'needs the REVISION_B define' $$log; then \
	        echo "FAILS on revision A: $$test: $$(grep -m 1 'BENCH FAIL' $$log | cut -c 1-150)"; \
	    else \
	        echo "PASSES on revision A: $$test (see $$log)"; \
	        passed=1; \
	    fi; \
	done; \
	exit $$passed

# A flag whose clear wins over a partial eviction in the same cycle must fail
# the revision B test of that meeting.
BAD_CLEAR_DIR := $(BUILD)/bench_bad/partial_flag_clear_wins

.PHONY: bench-bad-clear
bench-bad-clear: rev-b
	rm -rf $(BAD_CLEAR_DIR)
	mkdir -p $(BAD_CLEAR_DIR)
	cp -r $(REV_B)/rtl $(BAD_CLEAR_DIR)/
	patch -s -d $(BAD_CLEAR_DIR) -p1 < tests/cases/eco/partial_flag_clear_wins.patch
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique +define+REVISION_B \
	    -I$(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(BAD_CLEAR_DIR)/verilator \
	    $(BAD_CLEAR_DIR)/rtl/*.v $(MODELS) $(BENCH_FILES) > $(BAD_CLEAR_DIR)/verilator.log 2>&1
	-$(BAD_CLEAR_DIR)/verilator/V$(BENCH_TOP) +test=partial_clear +period_ns=$$($(CORE_PERIOD)) > $(BAD_CLEAR_DIR)/partial_clear.log 2>&1
	grep -q '^BENCH FAIL: .*clear in the same cycle as an eviction' $(BAD_CLEAR_DIR)/partial_clear.log

# Spares within reach of each change, on the routed layouts. The check must
# fail on a cone that needs more spares than lie near it.
.PHONY: $(addprefix eco-reach-,$(LEVELS)) check-eco-reach-faults
$(addprefix eco-reach-,$(LEVELS)): eco-reach-%: $(BUILD)/%/layout/final.odb scripts/eco_reach.tcl
	LEVEL=$* openroad -no_init -exit scripts/eco_reach.tcl > $(BUILD)/$*/eco_reach.log 2>&1 \
	    || { grep -E '^(FAIL|REACH)' $(BUILD)/$*/eco_reach.log; exit 1; }

check-eco-reach-faults: $(BUILD)/lane_group/layout/final.odb scripts/eco_reach.tcl tests/cases/eco/far_spares.tcl
	! LEVEL=lane_group ECO_EDIT=tests/cases/eco/far_spares.tcl openroad -no_init -exit scripts/eco_reach.tcl > $(BUILD)/eco_reach_faults.log 2>&1
	grep -q '^FAIL  far lane 0 .*xor2 .*need 200' $(BUILD)/eco_reach_faults.log
	grep -q '^REACH FAILED (1)$$' $(BUILD)/eco_reach_faults.log

CI_STEPS += rev-b check-eco-faults check-eco-cones-faults check-eco-reach-faults $(addprefix eco-reach-,$(LEVELS))

# Each remakes the copy, so they run in the lane of rev-b, one after another
CI_STEPS += bench-rev-b bench-bad-clear check-rev-b-tests

# ----------------------------------------------------------------------------
# Revision B sign-off
# ----------------------------------------------------------------------------
# Outside CI. Each level's configuration reads the copy's RTL, bench and
# constraints through a design file with paths from the root, the patched RTL
# synthesized in the copy, and the ECO stage's layout on revision A's build
# folder (REVISION_A_BUILD), whose final DEF is also the frozen start. The top
# takes the partition's revision B views and its passed run.
REV_B_DESIGNS := $(BUILD)/rev_b_designs
REV_B_INPUTS  := $(addprefix rev-b-inputs-,$(LEVELS))

.PHONY: $(REV_B_INPUTS) $(addprefix signoff-rev_b-,$(LEVELS))
$(REV_B_INPUTS): rev-b-inputs-%: rev-b scripts/rev_b_design.py
	$(MAKE) -C $(REV_B) -f tools/tools.mk synth-$* THREADS=$(THREADS)
	python3 scripts/rev_b_design.py $(REV_B) $* $(REV_B_DESIGNS)/$*.json
	$(MAKE) eco-$* REVISION_A_BUILD=$(REVISION_A_BUILD) THREADS=$(THREADS)
	test -f $(REVISION_A_BUILD)/$*/layout/final.def
	$(MAKE) $(REV_B_LAYOUT)/$*/layout/final.gds

rev-b-inputs-stack_vpu: $(REV_B_LAYOUT)/lane_group/views/lane_group.lef \
    $(foreach c,$(VIEW_CORNERS),$(REV_B_LAYOUT)/lane_group/views/lane_group_$(c).lib)

$(addprefix signoff-rev_b-,$(LEVELS)): signoff-rev_b-%: rev-b-inputs-%
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*_rev_b.toml -D revision_a=$(REVISION_A_BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*_rev_b \
	    > $(SIGNOFF_OUT)/$*_rev_b.log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT)/$*_rev_b.log; exit $$status

# The ECO stage writes no GDS. The top's takes in the partition's revision B.
$(REV_B_LAYOUT)/%/layout/final.gds: $(REV_B_LAYOUT)/%/layout/final.odb flow/gds.py
	LEVEL=$* FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(REV_B_LAYOUT)/$* PARTITION_BUILD=$(REV_B_LAYOUT)/lane_group \
	    python3 flow/gds.py > $(REV_B_LAYOUT)/$*/gds.log 2>&1 || { tail -n 5 $(REV_B_LAYOUT)/$*/gds.log; exit 1; }

$(REV_B_LAYOUT)/stack_vpu/layout/final.gds: $(REV_B_LAYOUT)/lane_group/layout/final.gds $(REV_B_LAYOUT)/lane_group/views/lane_group.lef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each revision's views of both levels, taken from the build folder that
# holds its routed layouts, go to build/handoff/REVISION/LEVEL/. A revision
# is listed in HANDOFF_REVISIONS, with that folder in HANDOFF_SOURCE_REVISION,
# whose LEVEL/layout/ must hold final.odb, .gds, .v and .spef. The kit has
# one set of extraction rules, so the three SPEF files of a level hold the
# same extraction, which flat timing reads at both corners.
HANDOFF              := $(BUILD)/handoff
HANDOFF_CORNERS      := slow typical fast
HANDOFF_MODES        := func capture shift
HANDOFF_REVISIONS    := rev_a rev_b
HANDOFF_SOURCE_rev_a := $(BUILD)
HANDOFF_SOURCE_rev_b := $(REV_B_LAYOUT)

HANDOFF_FILES = $(foreach l,$(LEVELS),$(addprefix $(HANDOFF)/$(1)/$(l)/$(l),\
                  .gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc)))

# $(1) revision, $(2) level, $(3) the revision's build folder
define handoff_level_rules
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/$(2)/layout/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/$(2)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)/$(2)/layout/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/$(2)/views/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/$(2)/views/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/$(2)/views/$(2)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The finish stage writes the netlist and the SPEF in the session that
# writes the final database, so they need no rule of their own.
$(BUILD)/%/layout/final.v $(BUILD)/%/layout/final.spef: $(BUILD)/%/layout/final.odb ;

# The views of build/ and of revision B's layouts have their rules in the
# tool include. Another folder gets the same rules here.
define handoff_rules
$(foreach l,$(LEVELS),$(eval $(call handoff_level_rules,$(1),$(l),$(HANDOFF_SOURCE_$(1)))))
$(if $(filter-out $(BUILD) $(REV_B_LAYOUT),$(HANDOFF_SOURCE_$(1))),\
    $(foreach l,$(LEVELS),$(eval $(call view_rules,$(l),$(HANDOFF_SOURCE_$(1)))))\
    $(eval $(call top_view_rules,$(HANDOFF_SOURCE_$(1)))))

.PHONY: handoff-$(1)
handoff-$(1): $(call HANDOFF_FILES,$(1))
	cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views of $(1) in $(HANDOFF)/$(1)"
endef

$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(r))))

# ----------------------------------------------------------------------------
# Revision B against revision A
# ----------------------------------------------------------------------------
# REVISION_B names revision B's GDS or routed DEF of one level, and
# REVISION_A is the level's own final layout unless given. Each late change touches one level.
REVISIONS         := $(BUILD)/revisions
CHANGE_lane_group := zero_count
CHANGE_stack_vpu  := partial_flag

.PHONY: $(addprefix xor-,$(LEVELS)) $(addprefix spares-,$(LEVELS)) check-xor-faults check-spares-faults
$(addprefix xor-,$(LEVELS)): xor-%: scripts/gds_xor.py
	@test -n "$(REVISION_B)" || { echo "xor-$*: give REVISION_B, the GDS of revision B"; exit 1; }
	mkdir -p $(REVISIONS)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/gds_xor.py $(or $(REVISION_A),$(BUILD)/$*/layout/final.gds) $(REVISION_B) \
	    > $(REVISIONS)/xor_$*.log 2>&1; status=$$?; tail -n 1 $(REVISIONS)/xor_$*.log; exit $$status

$(addprefix spares-,$(LEVELS)): spares-%: scripts/spare_use.py
	@test -n "$(REVISION_B)" || { echo "spares-$*: give REVISION_B, the routed DEF of revision B"; exit 1; }
	mkdir -p $(REVISIONS)
	python3 scripts/spare_use.py $(CHANGE_$*) $(or $(REVISION_A),$(BUILD)/$*/layout/final.def) $(REVISION_B) \
	    > $(REVISIONS)/spares_$*.log 2>&1; status=$$?; cat $(REVISIONS)/spares_$*.log; exit $$status

# The XOR must fail on a kit whose map names no layer below V1, on a file
# that is not a layout and on one standard cell moved by a site, and a
# layout against itself must come out empty.
XOR_BASE ?= $(BUILD)/lane_group/layout/final.gds
check-xor-faults: $(XOR_BASE) scripts/gds_xor.py tests/cases/xor/move_cell.py $(wildcard tests/cases/xor/upper_only/*/*/*/*)
	mkdir -p $(REVISIONS)/faults
	! FLOW_HOME=tests/cases/xor/upper_only python3 scripts/gds_xor.py $(XOR_BASE) $(XOR_BASE) > $(REVISIONS)/faults/xor_upper_only.log 2>&1
	grep -q '^FAIL  layer list is empty: 0 layers below V1' $(REVISIONS)/faults/xor_upper_only.log
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/gds_xor.py tests/cases/xor/move_cell.py $(XOR_BASE) > $(REVISIONS)/faults/xor_unreadable.log 2>&1
	grep -q '^FAIL  tests/cases/xor/move_cell.py cannot be read' $(REVISIONS)/faults/xor_unreadable.log
	python3 tests/cases/xor/move_cell.py $(XOR_BASE) $(REVISIONS)/faults/moved.gds
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/gds_xor.py $(XOR_BASE) $(REVISIONS)/faults/moved.gds > $(REVISIONS)/faults/xor_moved.log 2>&1
	grep -q '^XOR FAILED: .* M1 19/0 ([1-9]' $(REVISIONS)/faults/xor_moved.log
	FLOW_HOME=$(FLOW_HOME) python3 scripts/gds_xor.py $(XOR_BASE) $(XOR_BASE) > $(REVISIONS)/faults/xor_same.log 2>&1
	grep -q '^XOR EMPTY$$' $(REVISIONS)/faults/xor_same.log
	rm -f $(REVISIONS)/faults/moved.gds

# The report must count one spare input moved onto a logic net, and fail on
# 31, and a layout against itself must use none.
SPARES_BASE ?= $(BUILD)/lane_group/layout/final.def
check-spares-faults: $(SPARES_BASE) scripts/spare_use.py tests/cases/spares/use_spare.py
	mkdir -p $(REVISIONS)/faults
	python3 scripts/spare_use.py zero_count $(SPARES_BASE) $(SPARES_BASE) > $(REVISIONS)/faults/spares_same.log
	grep -q '^used         0 of 30$$' $(REVISIONS)/faults/spares_same.log
	python3 tests/cases/spares/use_spare.py $(SPARES_BASE) $(REVISIONS)/faults/one_spare.def 1
	python3 scripts/spare_use.py zero_count $(SPARES_BASE) $(REVISIONS)/faults/one_spare.def > $(REVISIONS)/faults/spares_one.log
	grep -q '^nand2 *spare_0_nand2_0 .* A$$' $(REVISIONS)/faults/spares_one.log
	grep -q '^used         1 of 30$$' $(REVISIONS)/faults/spares_one.log
	python3 tests/cases/spares/use_spare.py $(SPARES_BASE) $(REVISIONS)/faults/many_spares.def 31
	! python3 scripts/spare_use.py zero_count $(SPARES_BASE) $(REVISIONS)/faults/many_spares.def > $(REVISIONS)/faults/spares_many.log
	grep -q '^FAIL  31 spares used, limit 30$$' $(REVISIONS)/faults/spares_many.log
	rm -f $(REVISIONS)/faults/*.def

CI_STEPS += check-xor-faults check-spares-faults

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
# revision B of each level on this build's revision A, then its XOR
REV_B_CHECKS    := $(addprefix signoff-rev_b-,$(LEVELS)) $(addprefix xor-rev_b-,$(LEVELS))

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) $(addprefix xor-rev_b-,$(LEVELS))
$(addprefix xor-rev_b-,$(LEVELS)): xor-rev_b-%:
	$(MAKE) --no-print-directory xor-$* REVISION_B=$(REV_B_LAYOUT)/$*/layout/final.gds
$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/layout/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	    status=$$?; tail -n 1 $(SIGNOFF_OUT)/$*.log; exit $$status

signoff: $(addsuffix /layout/final.gds,$(addprefix $(BUILD)/,$(LEVELS)))
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_RESULTS)
	for step in $(addprefix signoff-,$(LEVELS)) $(OWN_CHECKS) $(REV_B_CHECKS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step REVISION_A_BUILD=$(BUILD); then \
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
CI_LOGS    := $(BUILD)/ci/logs

# Three lanes run side by side. The two source lanes touch no layout file and
# run at four threads, and revision B's copy is made and used in one of them
# alone. The layout lane builds both levels at the pinned eight
# threads first, and then splits in two: the early sign-off runs, and every
# other check that reads the layouts.
CI_SOURCE_A := lint check-lock-lane_group bench-bad-ahb bench-bad-order bench-bad-grant check-rev-b-tests $(UNIT_RUNS) \
               check-route-faults check-ir-sum-faults check-gds-faults
CI_SOURCE_B := check-lock-stack_vpu bench-sim xprop \
               rev-b check-eco-faults check-eco-cones-faults bench-rev-b bench-bad-clear
CI_BUILDS   := $(addsuffix /layout/final.gds,$(addprefix $(BUILD)/,$(LEVELS)))
CI_EARLY    := $(addprefix early-,$(LEVELS))
CI_LAYOUT    = $(filter-out $(CI_SOURCE_A) $(CI_SOURCE_B) $(CI_BUILDS) $(CI_EARLY),$(CI_STEPS))
CI_LANE     := scripts/ci_lane.sh

ci:
	mkdir -p $(dir $(CI_RESULTS))
	: > $(CI_RESULTS)
	$(CI_LANE) $(BUILD)/ci/source_a.txt $(CI_LOGS) 4 $(filter $(CI_SOURCE_A),$(CI_STEPS)) & a=$$!; \
	$(CI_LANE) $(BUILD)/ci/source_b.txt $(CI_LOGS) 4 $(filter $(CI_SOURCE_B),$(CI_STEPS)) & b=$$!; \
	{ $(CI_LANE) $(BUILD)/ci/builds.txt $(CI_LOGS) 8 $(CI_BUILDS); \
	  $(CI_LANE) $(BUILD)/ci/early.txt $(CI_LOGS) 6 $(filter $(CI_EARLY),$(CI_STEPS)) & e=$$!; \
	  $(CI_LANE) $(BUILD)/ci/layout.txt $(CI_LOGS) 8 $(CI_LAYOUT); \
	  wait $$e; } & c=$$!; \
	wait $$a; wait $$b; wait $$c
	for step in $(CI_STEPS); do \
	    cat $(addprefix $(BUILD)/ci/,source_a.txt source_b.txt builds.txt early.txt layout.txt) | grep -x -e "PASS $$step" -e "FAIL $$step" \
	        || echo "FAIL $$step (no result)"; \
	done > $(CI_RESULTS)
	cat $(CI_RESULTS)
	if grep -q '^FAIL' $(CI_RESULTS); then exit 1; fi

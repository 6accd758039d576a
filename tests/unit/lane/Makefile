# ============================================================================
# Makefile : lane_group unit testbench in Verilator
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lane/unit
SEEDS := 1 2 3 4 5 6 7 8 9 10
DEFINES := $(shell python3 -c 'import json; print(" ".join("+define+" + name for name in json.load(open("$(ROOT)/designs/lane_group.json"))["bench"].get("defines", [])))')

.PHONY: test
test: $(BUILD)/obj/tb
	@for test in mixed fp workload; do \
	    for seed in $(SEEDS); do \
	        log=$(BUILD)/$${test}_$$seed.log; \
	        $(BUILD)/obj/tb +test=$$test +seed=$$seed > $$log || { tail -5 $$log; exit 1; }; \
	        grep "^lane_group bench" $$log; \
	    done; \
	done

$(BUILD)/obj/tb: files.f tb_lane_group.sv $(wildcard $(ROOT)/rtl/*.v) $(ROOT)/designs/lane_group.json
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	    -Itests/cases/fp_vectors $(DEFINES) --top-module tb_lane_group -f tests/unit/lane/files.f --Mdir $(BUILD)/obj -o tb -j 2

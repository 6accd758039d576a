# ============================================================================
# Makefile : lane_group unit testbench in Verilator
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lane/unit
SEEDS := 1 2 3 4 5 6 7 8 9 10

.PHONY: test
test: $(BUILD)/obj/tb
	@for seed in $(SEEDS); do \
	    $(BUILD)/obj/tb +seed=$$seed > $(BUILD)/seed_$$seed.log || { tail -5 $(BUILD)/seed_$$seed.log; exit 1; }; \
	    grep "bench seed" $(BUILD)/seed_$$seed.log; \
	done

$(BUILD)/obj/tb: files.f tb_lane_group.sv $(wildcard $(ROOT)/rtl/*.v)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lane_group -f tests/unit/lane/files.f --Mdir $(BUILD)/obj -o tb -j 2

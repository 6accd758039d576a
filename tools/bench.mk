# ============================================================================
# bench.mk : top-level bench runs in the four-state simulator
# ============================================================================
# Included by tools.mk. The runs are those of the design file, which sign-off
# also runs in Verilator.

BENCH_SIM       := poppy sim
BENCH_SIM_DIR   := $(BUILD)/bench/sim
BENCH_SIM_FILES  = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/*.sv))

.PHONY: bench-sim

# A run passes on a last line of BENCH PASS, an exit of 0 (a failed assertion
# ends with 1) and no BENCH FAIL line.
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("designs/stack_vpu.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_SIM_DIR)/runs.txt
	period=$$(python3 -c 'import json; print(json.load(open("designs/stack_vpu.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_SIM_DIR)/$$name.log; \
	    if $(BENCH_SIM) $(BENCH_SIM_FILES) -I tests/cases/fp_vectors --top tb_stack_vpu --timescale 1ns/1ps $(BENCH_DEFINES) \
	           --threads $(THREADS) --cache $(BENCH_SIM_DIR)/cache $$run +period_ns=$$period > $$log 2>&1 \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name (see $$log)"; \
	        failed=1; \
	    fi; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	exit $$failed

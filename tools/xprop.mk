# ============================================================================
# xprop.mk : four-state reset run of the top
# ============================================================================
# Included by tools.mk, or run alone: make -f tools/xprop.mk xprop

XPROP_SIM      := poppy sim
XPROP_THREADS  ?= 2
XPROP_BUILD    ?= build/xprop
XPROP_LOG      ?= $(XPROP_BUILD)/xprop.log

# Files named in XPROP_REPLACE stand in for the rtl/ files of the same name.
XPROP_REPLACE  ?=
XPROP_RTL      := $(filter-out $(addprefix rtl/,$(notdir $(XPROP_REPLACE))),$(wildcard rtl/*.v)) $(XPROP_REPLACE)
XPROP_SOURCES  := $(XPROP_RTL) $(wildcard models/*.v) tests/xprop/tb_xprop.sv

# Shows the testbench's own lines and the count of failed assertions, or the
# end of the log if the testbench never ran.
XPROP_REPORT    = { grep -E '^(xprop:|XPROP )' $(XPROP_LOG) || tail -n 20 $(XPROP_LOG); \
                    echo "$$(grep -c '^ERROR' $(XPROP_LOG)) assertion errors, log $(XPROP_LOG)"; exit 1; }

.PHONY: xprop

# The run starts from X, so no option that sets a start state is given here.
# A failed assertion in the RTL fails the target even when the testbench
# prints its pass line.
xprop:
	@mkdir -p $(XPROP_BUILD)
	$(XPROP_SIM) $(XPROP_SOURCES) --top tb_xprop --timescale 1ns/1ps --threads $(XPROP_THREADS) \
	    --cache $(XPROP_BUILD)/cache > $(XPROP_LOG) 2>&1 || $(XPROP_REPORT)
	@tail -n 1 $(XPROP_LOG) | grep -x 'XPROP PASS' || $(XPROP_REPORT)

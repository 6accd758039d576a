# ============================================================================
# tools.mk : synthesis, floorplan and placement commands per level
# ============================================================================
# Included by the Makefile, or run alone: make -f tools/tools.mk place-lane_group

LEVELS    := lane_group stack_vpu
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     := build

SYNTH     := gatesyn
PNR       := laypnr -threads $(THREADS) -exit
VIEWER    := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

export FLOW_HOME

.PHONY: $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) cts-$(l) route-$(l) finish-$(l) image-$(l) final-image-$(l) check-$(l) views-$(l)) FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sum of its inputs and is rewritten only when that sum
# changes, so a stage reruns on a change of content and not of a file's time.
# The scratch file is named by the make process, as CI runs several at once.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/views.tcl

# each level reads only its own constraints
.SECONDEXPANSION:
LEVEL_SDC = $$(wildcard constraints/$$*_*)

$(BUILD)/%/synth.inputs: $(wildcard rtl/*.v) $(LEVEL_SDC) tools/synth.tcl FORCE
	$(stamp)

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/%_floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LEVEL_SDC) FORCE
	$(stamp)

$(BUILD)/%/place.inputs: $(BUILD)/%/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl eco/cones/%.ports $(LEVEL_SDC) FORCE
	$(stamp)

$(BUILD)/%/cts.inputs: $(BUILD)/%/place.odb $(FLOW_COMMON) flow/cts.tcl $(LEVEL_SDC) FORCE
	$(stamp)

$(BUILD)/%/route.inputs: $(BUILD)/%/cts.odb $(FLOW_COMMON) flow/route.tcl $(LEVEL_SDC) FORCE
	$(stamp)

$(BUILD)/%/eco.inputs: $(BUILD)/%/route.odb $(FLOW_COMMON) flow/eco.tcl tools/hooks/eco_repair.tcl $(LEVEL_SDC) FORCE
	$(stamp)

$(BUILD)/%/finish.inputs: $(BUILD)/%/eco.odb $(FLOW_COMMON) flow/finish.tcl $(LEVEL_SDC) FORCE
	$(stamp)

# the top places the partition by its abstract and times it by the slow view
VIEW_CORNERS     := slow typical fast
LANE_GROUP_VIEWS := $(foreach c,$(VIEW_CORNERS),$(BUILD)/lane_group/views/lane_group_$(c).lib)
$(BUILD)/stack_vpu/floorplan.inputs: $(BUILD)/lane_group/views/lane_group.lef $(LANE_GROUP_VIEWS)
$(BUILD)/stack_vpu/place.inputs: $(LANE_GROUP_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth.inputs
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $* $(BUILD)/$*/synth > $(BUILD)/$*/synth.log 2>&1

# The top's cells by unit, for the architecture document. Its netlist is not
# used by the flow.
.PHONY: synth-units
synth-units: $(BUILD)/stack_vpu/synth.inputs
	SYNTH_UNITS=1 SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl stack_vpu $(BUILD)/stack_vpu/synth_units > $(BUILD)/stack_vpu/synth_units.log 2>&1
	awk '/^=== /{module = $$2} / cells$$/{print module, $$1, $$2}' $(BUILD)/stack_vpu/synth_units/cell_usage.rpt

# ----------------------------------------------------------------------------
# Floorplan, placement and the partition views
# ----------------------------------------------------------------------------
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/place.log flow/place.tcl > /dev/null

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/cts.log flow/cts.tcl > /dev/null

$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/route.log flow/route.tcl > /dev/null

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/eco.log flow/eco.tcl > /dev/null

$(BUILD)/%/layout/final.odb: $(BUILD)/%/finish.inputs
	LEVEL=$* $(PNR) -log $(BUILD)/$*/finish.log flow/finish.tcl > /dev/null

# The views come from the routed level with its extracted parasitics, in the
# build folder of a revision (build/ for revision A). The top's views read
# the partition's, as its layout does.
define view_rules
$(2)/$(1)/views/$(1).lef: $(2)/$(1)/layout/final.odb flow/settings.tcl flow/abstract.tcl
	LEVEL=$(1) FLOW_BUILD=$(2)/$(1) PARTITION_BUILD=$(2)/lane_group $(PNR) -log $(2)/$(1)/abstract.log flow/abstract.tcl > /dev/null

# one session for each corner, so that no view takes another corner's delays
$(2)/$(1)/views/$(1)_%.lib: $(2)/$(1)/layout/final.odb flow/settings.tcl flow/views_timing.tcl $(wildcard constraints/$(1)_*)
	LEVEL=$(1) CORNER=$$* FLOW_BUILD=$(2)/$(1) PARTITION_BUILD=$(2)/lane_group $(PNR) -log $(2)/$(1)/views_$$*.log flow/views_timing.tcl > /dev/null

# one session for each mode
$(2)/$(1)/views/$(1)_%.sdc: $(2)/$(1)/layout/final.odb $(FLOW_COMMON) flow/views_sdc.tcl $(wildcard constraints/$(1)_*)
	LEVEL=$(1) MODE=$$* FLOW_BUILD=$(2)/$(1) PARTITION_BUILD=$(2)/lane_group $(PNR) -log $(2)/$(1)/views_sdc_$$*.log flow/views_sdc.tcl > /dev/null
endef

define top_view_rules
$(1)/stack_vpu/views/stack_vpu.lef: $(1)/lane_group/views/lane_group.lef
$(foreach c,$(VIEW_CORNERS),$(1)/stack_vpu/views/stack_vpu_$(c).lib: $(1)/lane_group/views/lane_group_$(c).lib
)
$(foreach m,func capture shift,$(1)/stack_vpu/views/stack_vpu_$(m).sdc: $(1)/lane_group/views/lane_group.lef $(1)/lane_group/views/lane_group_slow.lib
)
endef

$(foreach l,$(LEVELS),$(eval $(call view_rules,$(l),$(BUILD))))
$(eval $(call top_view_rules,$(BUILD)))

# ----------------------------------------------------------------------------
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------
# One session for each corner. The trial settings are cleared, so that only a
# full run with parasitics can pass.
FLAT_CORNERS := slow fast
FLAT_INPUTS  := $(foreach l,$(LEVELS),$(BUILD)/$(l)/layout/final.odb)
FLAT_FAULTS  := $(BUILD)/stack_vpu/flat_faults

.PHONY: flat-timing flat-timing-faults $(addprefix flat-timing-,$(FLAT_CORNERS))
flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: $(FLAT_INPUTS) scripts/flat_timing.tcl $(wildcard constraints/stack_vpu_*)
	LEVEL=stack_vpu CORNER=$* FLAT_NO_SPEF= FLAT_MODES= FLAT_EDIT= FLAT_SDC= $(PNR) -log $(BUILD)/stack_vpu/flat_$*.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT $* PASS$$' $(BUILD)/stack_vpu/flat_$*.log

# The check must fail on a clock edit, on port delays with no reference, on a
# reference clock that clocks no register of the top, on a partition SPEF
# that matches no net, on a missing SPEF and on a partition netlist that
# does not link.
flat-timing-faults: $(FLAT_INPUTS) scripts/flat_timing.tcl $(wildcard tests/cases/flat/*)
	! LEVEL=stack_vpu CORNER=slow FLAT_MODES=func FLAT_EDIT=tests/cases/flat/late_clock.tcl $(PNR) -log $(FLAT_FAULTS)_clock.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow func .* hold_wns -[0-9.]* hold_tns .* FAIL$$' $(FLAT_FAULTS)_clock.log
	grep -q '^FLAT slow FAIL core_clk insertion delay .* over 650 ps$$' $(FLAT_FAULTS)_clock.log
	! LEVEL=stack_vpu CORNER=slow FLAT_MODES=func FLAT_SDC=tests/cases/flat/no_reference $(PNR) -log $(FLAT_FAULTS)_reference.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow FAIL func constraints take no port reference from at_mean_arrival$$' $(FLAT_FAULTS)_reference.log
	! LEVEL=stack_vpu CORNER=slow FLAT_MODES=func FLAT_SDC=tests/cases/flat/idle_clock $(PNR) -log $(FLAT_FAULTS)_idle.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow FAIL no register of the top is clocked by idle_clk$$' $(FLAT_FAULTS)_idle.log
	rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)/layout
	ln -s $(abspath $(BUILD)/lane_group/layout/final.v) $(FLAT_FAULTS)/layout/final.v
	cp tests/cases/flat/foreign.spef $(FLAT_FAULTS)/layout/final.spef
	! LEVEL=stack_vpu CORNER=slow FLAT_MODES=func PARTITION_BUILD=$(FLAT_FAULTS) $(PNR) -log $(FLAT_FAULTS)_spef.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow FAIL .*/final.spef annotates no driver in u_group0$$' $(FLAT_FAULTS)_spef.log
	rm $(FLAT_FAULTS)/layout/final.spef
	! LEVEL=stack_vpu CORNER=slow PARTITION_BUILD=$(FLAT_FAULTS) $(PNR) -log $(FLAT_FAULTS)_missing.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow FAIL missing $(FLAT_FAULTS)/layout/final.spef$$' $(FLAT_FAULTS)_missing.log
	rm $(FLAT_FAULTS)/layout/final.v
	cp tests/cases/flat/renamed_partition.v $(FLAT_FAULTS)/layout/final.v
	ln -s $(abspath $(BUILD)/lane_group/layout/final.spef) $(FLAT_FAULTS)/layout/final.spef
	! LEVEL=stack_vpu CORNER=slow FLAT_MODES=func PARTITION_BUILD=$(FLAT_FAULTS) $(PNR) -log $(FLAT_FAULTS)_link.log scripts/flat_timing.tcl > /dev/null
	grep -q '^FLAT slow FAIL unlinked instances (4): .*u_group0 (lane_group)' $(FLAT_FAULTS)_link.log

# ----------------------------------------------------------------------------
# Partition port shares on the routed top
# ----------------------------------------------------------------------------
.PHONY: partition-boundary $(addprefix partition-boundary-,$(FLAT_CORNERS))
partition-boundary: $(addprefix partition-boundary-,$(FLAT_CORNERS))

$(addprefix partition-boundary-,$(FLAT_CORNERS)): partition-boundary-%: $(FLAT_INPUTS) scripts/partition_boundary.tcl
	LEVEL=stack_vpu CORNER=$* $(PNR) -log $(BUILD)/stack_vpu/boundary_$*.log scripts/partition_boundary.tcl > /dev/null
	grep '^BOUNDARY' $(BUILD)/stack_vpu/boundary_$*.log

# ----------------------------------------------------------------------------
# Pictures and the floorplan check
# ----------------------------------------------------------------------------
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/image.tcl
	LEVEL=$* STAGE=place $(VIEWER) flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $@ -resize 1200x $@

$(BUILD)/%/final.png: $(BUILD)/%/layout/final.odb flow/image.tcl
	LEVEL=$* STAGE=final $(VIEWER) flow/image.tcl > $(BUILD)/$*/image_final.log 2>&1
	convert $@ -resize 1200x $@

$(BUILD)/%/floorplan.png: $(BUILD)/%/floorplan.odb flow/image.tcl
	LEVEL=$* STAGE=floorplan $(VIEWER) flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $@ -resize 1200x $@

$(foreach l,$(LEVELS),$(eval synth-$(l): $(BUILD)/$(l)/synth/synth.v))
$(foreach l,$(LEVELS),$(eval floorplan-$(l): $(BUILD)/$(l)/floorplan.odb))
$(foreach l,$(LEVELS),$(eval place-$(l): $(BUILD)/$(l)/place.odb))
$(foreach l,$(LEVELS),$(eval image-$(l): $(BUILD)/$(l)/floorplan.png $(BUILD)/$(l)/place.png))
$(foreach l,$(LEVELS),$(eval final-image-$(l): $(BUILD)/$(l)/final.png))
$(foreach l,$(LEVELS),$(eval cts-$(l): $(BUILD)/$(l)/cts.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): $(BUILD)/$(l)/route.odb))
$(foreach l,$(LEVELS),$(eval finish-$(l): $(BUILD)/$(l)/layout/final.odb))
views-lane_group: $(BUILD)/lane_group/views/lane_group.lef $(LANE_GROUP_VIEWS)
views-stack_vpu: $(BUILD)/stack_vpu/views/stack_vpu.lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/stack_vpu/views/stack_vpu_$(c).lib)

# phony targets take no pattern rule, so each level gets its own
define check_rule
check-$(1): $(BUILD)/$(1)/place.odb scripts/check_floorplan.tcl
	LEVEL=$(1) $(PNR) -log $(BUILD)/$(1)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
endef
$(foreach l,$(LEVELS),$(eval $(call check_rule,$(l))))

# The check must fail on a placement with known faults, on each of them.
BAD_FLOORPLAN := tests/cases/floorplan/lane_group_bad_floorplan.tcl
.PHONY: check-floorplan-faults
check-floorplan-faults: $(BUILD)/lane_group/place.odb scripts/check_floorplan.tcl $(wildcard tests/cases/floorplan/*.tcl)
	! LEVEL=lane_group CHECK_EDIT=$(BAD_FLOORPLAN) $(PNR) -log $(BUILD)/lane_group/check_floorplan_faults.log scripts/check_floorplan.tcl > /dev/null
	grep -q '^FAIL  channels' $(BUILD)/lane_group/check_floorplan_faults.log
	grep -q '^FAIL  orientation' $(BUILD)/lane_group/check_floorplan_faults.log
	grep -q '^FAIL  pins' $(BUILD)/lane_group/check_floorplan_faults.log
	! LEVEL=lane_group CHECK_EDIT=tests/cases/floorplan/lane_group_macro_overlap.tcl $(PNR) -log $(BUILD)/lane_group/check_macro_overlap.log scripts/check_floorplan.tcl > /dev/null
	grep -q '^FAIL  macros' $(BUILD)/lane_group/check_macro_overlap.log
	grep -q 'g_bank\\\[0\\\]\.u_bank\.u_macro overlaps' $(BUILD)/lane_group/check_macro_overlap.log
	grep -q 'signal pin shapes off their tracks' $(BUILD)/lane_group/check_macro_overlap.log
	! LEVEL=lane_group CHECK_EDIT=tests/cases/floorplan/lane_group_open_supply.tcl $(PNR) -log $(BUILD)/lane_group/check_open_supply.log scripts/check_floorplan.tcl > /dev/null
	grep -q '^FAIL  supplies' $(BUILD)/lane_group/check_open_supply.log
	grep -q 'supply pins off VDD and VSS (1)' $(BUILD)/lane_group/check_open_supply.log
	test "$$(grep -c '^FAIL' $(BUILD)/lane_group/check_open_supply.log)" -eq 1
	! LEVEL=lane_group CHECK_EDIT=tests/cases/floorplan/lane_group_bare_sram.tcl $(PNR) -log $(BUILD)/lane_group/check_bare_sram.log scripts/check_floorplan.tcl > /dev/null
	grep -q 'u_count_ram\.u_macro/VDD has no wire or via on M4' $(BUILD)/lane_group/check_bare_sram.log
	test "$$(grep -c '^FAIL' $(BUILD)/lane_group/check_bare_sram.log)" -eq 1
	! LEVEL=lane_group CHECK_EDIT=tests/cases/floorplan/lane_group_unplaced_cell.tcl $(PNR) -log $(BUILD)/lane_group/check_unplaced_cell.log scripts/check_floorplan.tcl > /dev/null
	grep -q '^FAIL  placement' $(BUILD)/lane_group/check_unplaced_cell.log
	grep -q 'cells not placed (1)' $(BUILD)/lane_group/check_unplaced_cell.log
	test "$$(grep -c '^FAIL' $(BUILD)/lane_group/check_unplaced_cell.log)" -eq 1
	! LEVEL=lane_group CHECK_EDIT=tests/cases/floorplan/lane_group_missing_spares.tcl $(PNR) -log $(BUILD)/lane_group/check_missing_spares.log scripts/check_floorplan.tcl > /dev/null
	grep -q '^missing spares: [1-9]' $(BUILD)/lane_group/check_missing_spares.log
	grep -q '^FAIL  spares' $(BUILD)/lane_group/check_missing_spares.log
	grep -q 'cells farther than 25 um from a spare' $(BUILD)/lane_group/check_missing_spares.log
	test "$$(grep -c '^FAIL' $(BUILD)/lane_group/check_missing_spares.log)" -eq 1

# ----------------------------------------------------------------------------
# Layout targets on the final layout
# ----------------------------------------------------------------------------
.PHONY: $(addprefix check-layout-,$(LEVELS)) check-layout-faults
define layout_rule
check-layout-$(1): $(BUILD)/$(1)/layout/final.odb scripts/check_layout.tcl scripts/check_floorplan.tcl
	LEVEL=$(1) $(PNR) -log $(BUILD)/$(1)/check_layout.log scripts/check_layout.tcl > /dev/null
endef
$(foreach l,$(LEVELS),$(eval $(call layout_rule,$(l))))

check-layout-faults: $(BUILD)/lane_group/place.odb scripts/check_layout.tcl tests/cases/layout/lane_group_layout_faults.tcl
	! LEVEL=lane_group CHECK_DB=$(BUILD)/lane_group/place.odb CHECK_EDIT=tests/cases/layout/lane_group_layout_faults.tcl $(PNR) -log $(BUILD)/lane_group/check_layout_faults.log scripts/check_layout.tcl > /dev/null
	grep -q '^FAIL  wires .* 1 with wires above M6' $(BUILD)/lane_group/check_layout_faults.log
	grep -q '(SIGNAL) on M7' $(BUILD)/lane_group/check_layout_faults.log
	grep -q '^FAIL  threshold' $(BUILD)/lane_group/check_layout_faults.log
	grep -q '^FAIL  utilization' $(BUILD)/lane_group/check_layout_faults.log
	! LEVEL=lane_group CHECK_DB=$(BUILD)/lane_group/absent.odb $(PNR) -log $(BUILD)/lane_group/check_layout_absent.log scripts/check_layout.tcl > /dev/null
	grep -q '^FAIL  database' $(BUILD)/lane_group/check_layout_absent.log

# ----------------------------------------------------------------------------
# Late-change cones on the spare kinds
# ----------------------------------------------------------------------------
# Each cone is the logic that a late change adds, cut from the patched RTL's
# synthesis at revision A's nets (eco-cut-LEVEL in the Makefile), and is
# mapped onto the masters of the spare clusters alone.
ECO_CONES := lane_group:zero_count_cone stack_vpu:partial_flag_hclk stack_vpu:partial_flag_core

.PHONY: eco-cones $(addprefix eco-cones-,$(LEVELS))
eco-cones: $(addprefix eco-cones-,$(LEVELS))

$(addprefix eco-cones-,$(LEVELS)): eco-cones-%: eco-cut-% tools/eco_cones.tcl
	for cone in $(filter $*:%,$(ECO_CONES)); do \
	    top=$${cone##*:}; \
	    $(SYNTH) tools/eco_cones.tcl $(ECO_CUTS)/$$top.v $$top $(BUILD)/eco_cones > $(BUILD)/eco_cones/$$top.log 2>&1 || exit 1; \
	    echo "$* $$top"; grep -E '^ +[0-9]+ +[0-9.]+ +[A-Z]' $(BUILD)/eco_cones/$$top.cells.rpt; \
	done

# The mapped cones against those of the hand-written cone sources of
# 15d5d57, mapped alike. The checker refuses a path through the build link.
ECO_HAND_CONES := 15d5d57
ECO_EQUIV       = $(realpath $(BUILD))/eco_cones/equiv
ECO_MASTER_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

.PHONY: eco-cones-equiv
eco-cones-equiv: eco-cones
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/source $(ECO_EQUIV)/hand $(ECO_EQUIV)/cut
	for cone in $(ECO_CONES); do \
	    level=$${cone%%:*}; top=$${cone##*:}; \
	    git show $(ECO_HAND_CONES):eco/cones/$$level.v > $(ECO_EQUIV)/source/$$level.v || exit 1; \
	    $(SYNTH) tools/eco_cones.tcl $(ECO_EQUIV)/source/$$level.v $$top $(ECO_EQUIV)/hand > $(ECO_EQUIV)/hand_$$top.log 2>&1 || exit 1; \
	    cp $(BUILD)/eco_cones/$$top.v $(ECO_EQUIV)/cut/; \
	    ( cd $(ECO_EQUIV) && eqcheck hand/$$top.v cut/$$top.v --top $$top $(ECO_MASTER_LIBS) --report $$top.json ) > $(ECO_EQUIV)/$$top.log 2>&1; \
	    status=$$?; echo "$$top: $$(grep -m 1 -E '^[A-Z][A-Z-]+ \(' $(ECO_EQUIV)/$$top.log) (exit $$status)"; \
	    test $$status -eq 0 || exit 1; \
	done

# The patches of 15d5d57 against those of the checkout, on the two units
# that the cut points changed, register by register. EQUIV_OLD takes the
# other side (a folder holding rtl/) for a run that must fail.
ECO_PATCH_EQUIV = $(realpath $(BUILD))/eco_patches/equiv
ECO_UNIT_LIBS   = $(foreach group,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)) \
                  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_UNITS      := lane:clk reg_block:core_clk,hclk

.PHONY: eco-patches-equiv
eco-patches-equiv: rev-b
	rm -rf $(ECO_PATCH_EQUIV) && mkdir -p $(ECO_PATCH_EQUIV)/source $(ECO_PATCH_EQUIV)/old $(ECO_PATCH_EQUIV)/new
	if [ -n "$(EQUIV_OLD)" ]; then \
	    cp -r $(EQUIV_OLD)/rtl $(ECO_PATCH_EQUIV)/source/; \
	else \
	    git archive $(ECO_HAND_CONES) rtl | tar -xf - -C $(ECO_PATCH_EQUIV)/source; \
	    for patch in zero_count partial_flag; do \
	        git show $(ECO_HAND_CONES):eco/$$patch.patch | patch -s -p1 --fuzz=0 -d $(ECO_PATCH_EQUIV)/source || exit 1; \
	    done; \
	fi
	for unit in $(ECO_UNITS); do \
	    top=$${unit%%:*}; clocks=$$(echo $${unit##*:} | sed 's/,/ --clock /g'); \
	    $(SYNTH) --top $$top $(ECO_UNIT_LIBS) --same-polarity --threads $(THREADS) -o $(ECO_PATCH_EQUIV)/old/$$top.v \
	        $(ECO_PATCH_EQUIV)/source/rtl/*.v > $(ECO_PATCH_EQUIV)/old_$$top.log 2>&1 || exit 1; \
	    $(SYNTH) --top $$top $(ECO_UNIT_LIBS) --same-polarity --threads $(THREADS) -o $(ECO_PATCH_EQUIV)/new/$$top.v \
	        $(REV_B)/rtl/*.v > $(ECO_PATCH_EQUIV)/new_$$top.log 2>&1 || exit 1; \
	    ( cd $(ECO_PATCH_EQUIV) && eqcheck old/$$top.v new/$$top.v --top $$top $(ECO_UNIT_LIBS) --paired --clock $$clocks \
	        --report $$top.json ) > $(ECO_PATCH_EQUIV)/$$top.log 2>&1; \
	    status=$$?; echo "$$top: $$(grep -m 1 -E '^[A-Z][A-Z-]+ \(' $(ECO_PATCH_EQUIV)/$$top.log) (exit $$status)"; \
	    test $$status -eq 0 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Revision B layout by spare rewiring
# ----------------------------------------------------------------------------
# The cones are placed on the nearest free spares of revision A's routed
# level, and only the touched nets are routed again. REVISION_A_BUILD names
# the build folder that holds revision A's LEVEL/layout/final.odb, and the
# top reads the partition's abstract from there too. Not a CI step, since it
# needs the signed-off layouts.
REVISION_A_BUILD ?= $(BUILD)
REV_B_LAYOUT     := $(BUILD)/rev_b_layout

.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%: eco-cones-% eco/cones/%.ports flow/eco_map.tcl flow/eco_route.tcl
	test -f $(REVISION_A_BUILD)/$*/layout/final.odb
	mkdir -p $(REV_B_LAYOUT)/$*
	LEVEL=$* FLOW_BUILD=$(REV_B_LAYOUT)/$* PARTITION_BUILD=$(REVISION_A_BUILD)/lane_group \
	    ECO_SOURCE_DB=$(REVISION_A_BUILD)/$*/layout/final.odb ECO_CONE_DIR=$(BUILD)/eco_cones ECO_PLAN=$(REV_B_LAYOUT)/$*/eco_plan.tcl \
	    $(PNR) -log $(REV_B_LAYOUT)/$*/eco_map.log flow/eco_map.tcl > /dev/null
	LEVEL=$* FLOW_BUILD=$(REV_B_LAYOUT)/$* PARTITION_BUILD=$(REVISION_A_BUILD)/lane_group \
	    ECO_SOURCE_DB=$(REVISION_A_BUILD)/$*/layout/final.odb ECO_PLAN=$(REV_B_LAYOUT)/$*/eco_plan.tcl \
	    $(PNR) -log $(REV_B_LAYOUT)/$*/eco_route.log flow/eco_route.tcl > /dev/null
	grep '^eco_map: .* spares' $(REV_B_LAYOUT)/$*/eco_map.log
	grep 'Number of violations' $(REV_B_LAYOUT)/$*/eco_route.log | tail -n 1

# The stage writes no parasitics, so each revision B level is extracted by
# the timing session, whose report stands beside them. It runs in the
# patched copy, whose top constraints name the flag's spare flops. The
# partition's constraints are not patched, so its views of revision B come
# from the same rules as revision A's.
REV_B_ROOT := $(abspath $(REV_B_LAYOUT))
$(REV_B_LAYOUT)/%/layout/final.spef: $(REV_B_LAYOUT)/%/layout/final.odb flow/eco_timing.tcl
	cd $(REV_B) && LEVEL=$* FLOW_BUILD=$(REV_B_ROOT)/$* PARTITION_BUILD=$(REV_B_ROOT)/lane_group \
	    ECO_TIMING_DB=$(REV_B_ROOT)/$*/layout/final.odb ECO_TIMING_REPORT=$(REV_B_ROOT)/$*/layout/final.rpt \
	    $(PNR) -log $(REV_B_ROOT)/$*/eco_timing.log flow/eco_timing.tcl > /dev/null

$(foreach c,$(VIEW_CORNERS),$(REV_B_LAYOUT)/lane_group/views/lane_group_$(c).lib): $(REV_B_LAYOUT)/lane_group/layout/final.spef
$(eval $(call view_rules,lane_group,$(REV_B_LAYOUT)))

# The top's revision B views read the patched constraints in the copy.
$(REV_B_LAYOUT)/stack_vpu/views/stack_vpu.lef: $(REV_B_LAYOUT)/stack_vpu/layout/final.odb flow/settings.tcl flow/abstract.tcl \
    $(REV_B_LAYOUT)/lane_group/views/lane_group.lef
	LEVEL=stack_vpu FLOW_BUILD=$(REV_B_LAYOUT)/stack_vpu PARTITION_BUILD=$(REV_B_LAYOUT)/lane_group \
	    $(PNR) -log $(REV_B_LAYOUT)/stack_vpu/abstract.log flow/abstract.tcl > /dev/null

$(REV_B_LAYOUT)/stack_vpu/views/stack_vpu_%.lib: $(REV_B_LAYOUT)/stack_vpu/layout/final.spef flow/views_timing.tcl \
    $(REV_B_LAYOUT)/lane_group/views/lane_group_%.lib
	cd $(REV_B) && LEVEL=stack_vpu CORNER=$* FLOW_BUILD=$(REV_B_ROOT)/stack_vpu PARTITION_BUILD=$(REV_B_ROOT)/lane_group \
	    $(PNR) -log $(REV_B_ROOT)/stack_vpu/views_$*.log flow/views_timing.tcl > /dev/null

$(REV_B_LAYOUT)/stack_vpu/views/stack_vpu_%.sdc: $(REV_B_LAYOUT)/stack_vpu/layout/final.odb flow/views_sdc.tcl \
    $(REV_B_LAYOUT)/lane_group/views/lane_group.lef $(REV_B_LAYOUT)/lane_group/views/lane_group_slow.lib
	cd $(REV_B) && LEVEL=stack_vpu MODE=$* FLOW_BUILD=$(REV_B_ROOT)/stack_vpu PARTITION_BUILD=$(REV_B_ROOT)/lane_group \
	    $(PNR) -log $(REV_B_ROOT)/stack_vpu/views_sdc_$*.log flow/views_sdc.tcl > /dev/null

# The stage must stop on a rewired spare that is moved.
.PHONY: check-eco-stage-faults
check-eco-stage-faults: eco-lane_group tests/cases/eco/moved_spare.tcl
	mkdir -p $(REV_B_LAYOUT)/faults
	! LEVEL=lane_group FLOW_BUILD=$(REV_B_LAYOUT)/faults ECO_SOURCE_DB=$(REVISION_A_BUILD)/lane_group/layout/final.odb \
	    ECO_PLAN=$(REV_B_LAYOUT)/lane_group/eco_plan.tcl ECO_EDIT=tests/cases/eco/moved_spare.tcl \
	    $(PNR) -log $(REV_B_LAYOUT)/faults/moved_spare.log flow/eco_route.tcl > /dev/null 2>&1
	grep -q '^eco_route: spare_[0-9]*_[a-z0-9]*_[0-9]* changed from' $(REV_B_LAYOUT)/faults/moved_spare.log
	grep -q 'eco_route: 1 instances added, moved or resized' $(REV_B_LAYOUT)/faults/moved_spare.log
	! test -f $(REV_B_LAYOUT)/faults/layout/final.odb

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
include tools/bench.mk
include tools/xprop.mk
include tools/eqcheck.mk
SCAN_STAGE := layout/final
include tools/scan.mk

bench: bench-sim

CI_STEPS += scan-shift-lane_group scan-shift-stack_vpu scan-shift-faults

# ----------------------------------------------------------------------------
# CI steps
# ----------------------------------------------------------------------------
# Placement of both levels comes with the floorplan checks, which the early
# sign-off runs and the equivalence checks then read.
CI_STEPS += bench-sim xprop $(addprefix check-,$(LEVELS)) check-floorplan-faults $(addprefix image-,$(LEVELS))
CI_STEPS += check-layout-faults $(addprefix check-layout-,$(LEVELS))

.SECONDARY:

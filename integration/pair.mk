# integration trial cup_pair
include $(TOOLS_DIR)/pair.mk

.PHONY: pair-synth pair-place pair-final pair-design pair-early pair-flat pair-flat-selftest pair-clean

PAIR := cup_pair
PAIR_BUILD := build/pair
PAIR_CONFIG := signoff/cup_pair.toml
PAIR_DESIGN := integration/design.json
PAIR_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PAIR_DESIGN)"))["files"]))')
PAIR_SDC_FILES := $(wildcard integration/constraints/*.sdc)
PAIR_FUNC_SDC := integration/constraints/func.sdc
PAIR_SHIFT_SDC := integration/constraints/shift.sdc

# the block, its copies, and the slices in front of and behind each copy
PAIR_BLOCK := hyannis_cup
PAIR_COPIES := u_stripe0 u_stripe1
PAIR_FLAT_COPIES := u_stripe0 u_input0 u_output0 u_stripe1 u_input1 u_output1

# The block's views are read where they lie and never built from here. LEF and Liberty are the committed
# ones once the repository holds them; the layout, netlist and parasitics are those of the block's build.
PAIR_VIEWS ?= $(if $(wildcard eco/ring_commit/views/hyannis_cup.lef),eco/ring_commit/views,build/hyannis_cup/eco/ring_commit/views)
PAIR_BLOCK_BUILD ?= build/hyannis_cup/eco/ring_commit/views
PAIR_BLOCK_SLOW_LIB := $(PAIR_VIEWS)/$(PAIR_BLOCK)_slow.lib
PAIR_BLOCK_FAST_LIB := $(PAIR_VIEWS)/$(PAIR_BLOCK)_fast.lib
PAIR_BLOCK_LIBS := $(PAIR_BLOCK_SLOW_LIB) $(PAIR_VIEWS)/$(PAIR_BLOCK)_typical.lib $(PAIR_BLOCK_FAST_LIB)
PAIR_BLOCK_GDS := $(PAIR_BLOCK_BUILD)/$(PAIR_BLOCK).gds
PAIR_BLOCK_NETLIST := $(PAIR_BLOCK_BUILD)/$(PAIR_BLOCK).v
PAIR_BLOCK_SPEF := $(PAIR_BLOCK_BUILD)/$(PAIR_BLOCK).spef
PAIR_BLOCK_SDC := $(PAIR_BLOCK_BUILD)/$(PAIR_BLOCK).sdc

# Like the block's stamp, with files of the block's build hashed as well. They are no prerequisites, so
# that make never reaches for the block's own rules: a missing view stops the stamp instead.
# $(call pair_stamp,TOOL_VERSION,FILES)
define pair_stamp
@mkdir -p $(@D)
@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^) $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis, the copies as the cells of their slow view
PAIR_SYNTH_DIR := $(PAIR_BUILD)/synth
PAIR_NETLIST := $(PAIR_SYNTH_DIR)/$(PAIR).v

$(PAIR_SYNTH_DIR)/inputs.sha256: $(PAIR_DESIGN) $(PAIR_RTL_FILES) $(PAIR_SDC_FILES) $(TOOLS_DIR)/pair_synth.tcl FORCE
	$(call pair_stamp,$(SYNTH_VERSION),$(PAIR_BLOCK_SLOW_LIB))

$(PAIR_NETLIST): $(PAIR_SYNTH_DIR)/inputs.sha256
	rm -rf $(PAIR_SYNTH_DIR)/stages
	PAIR_BLOCK_MASTER=$(PAIR_BLOCK) PAIR_BLOCK_COPIES=$(words $(PAIR_COPIES)) \
	    $(call pair_synthesize,$(PAIR),$(PAIR_FUNC_SDC),$(PAIR_SYNTH_DIR),$(PAIR_BLOCK_SLOW_LIB),$(PAIR_RTL_FILES))
	cat $(PAIR_SYNTH_DIR)/counts.rpt

pair-synth: $(PAIR_NETLIST)

# The block's abstract is read as committed. Its M9 supply pins run to the block's edges, where the top's
# straps on the same pitch meet them.
PAIR_BLOCK_LEF := $(PAIR_VIEWS)/$(PAIR_BLOCK).lef

# layout stages, each a script of integration/flow/ that opens the last stage's database
# A trial of another block gives its settings in FLOW_TRIAL_SETTINGS, read after integration/flow/settings.tcl.
FLOW_TRIAL_SETTINGS ?=
export FLOW_TRIAL_SETTINGS
PAIR_FLOW := $(PAIR_BUILD)/flow
PAIR_FLOW_COMMON := integration/flow/common.tcl integration/flow/settings.tcl integration/flow/clock_report.tcl \
    $(PAIR_SDC_FILES) $(PAIR_BLOCK_LEF) $(TOOLS_DIR)/pair_stage.tcl $(TOOLS_DIR)/pnr_hooks.tcl $(TOOLS_DIR)/pair_hooks.tcl \
    $(FLOW_TRIAL_SETTINGS)

# $(call pair_flow_stage,STAGE,INPUT,SCRIPT,MORE_OUTPUTS)
define pair_flow_stage
$(PAIR_FLOW)/$(1).sha256: $(2) $(PAIR_FLOW_COMMON) integration/flow/$(3).tcl FORCE
	$$(call pair_stamp,$$(PNR_VERSION),$$(PAIR_BLOCK_LIBS))

$(PAIR_FLOW)/$(1).odb $(PAIR_FLOW)/$(1).def $(4) &: $(PAIR_FLOW)/$(1).sha256
	$$(call run_pair_step,integration/flow/$(3).tcl,$(1))
endef

$(eval $(call pair_flow_stage,1_floorplan,$(PAIR_NETLIST),floorplan))
$(eval $(call pair_flow_stage,2_scan_swap,$(PAIR_FLOW)/1_floorplan.odb,scan_swap))
$(eval $(call pair_flow_stage,3_pins,$(PAIR_FLOW)/2_scan_swap.odb,pins))
$(eval $(call pair_flow_stage,4_taps,$(PAIR_FLOW)/3_pins.odb,taps))
$(eval $(call pair_flow_stage,5_power_grid,$(PAIR_FLOW)/4_taps.odb,power_grid))
$(eval $(call pair_flow_stage,6_global_place,$(PAIR_FLOW)/5_power_grid.odb,global_place))
$(eval $(call pair_flow_stage,7_scan_stitch,$(PAIR_FLOW)/6_global_place.odb,scan_stitch,$(PAIR_FLOW)/scan_chains.txt))
$(eval $(call pair_flow_stage,8_placed,$(PAIR_FLOW)/7_scan_stitch.odb,repair_place,$(PAIR_FLOW)/8_placed.v))
$(eval $(call pair_flow_stage,9_clock_tree,$(PAIR_FLOW)/8_placed.odb,clock_tree))
$(eval $(call pair_flow_stage,10_global_route,$(PAIR_FLOW)/9_clock_tree.odb,global_route))
$(eval $(call pair_flow_stage,11_detailed_route,$(PAIR_FLOW)/10_global_route.odb,detailed_route))
$(eval $(call pair_flow_stage,12_fill,$(PAIR_FLOW)/11_detailed_route.odb,fill))
$(eval $(call pair_flow_stage,13_final,$(PAIR_FLOW)/12_fill.odb,final,$(PAIR_FLOW)/13_final.v $(PAIR_FLOW)/13_final_SS.spef $(PAIR_FLOW)/13_final_TT.spef $(PAIR_FLOW)/13_final_FF.spef))

PAIR_PLACE_DEF := $(PAIR_FLOW)/8_placed.def

pair-place: $(PAIR_PLACE_DEF) $(PAIR_FLOW)/8_placed.v

# GDS: the top's cells with the block's own layout under both copies
PAIR_FINAL_DEF := $(PAIR_FLOW)/13_final.def
PAIR_FINAL_GDS := $(PAIR_FLOW)/13_final.gds

$(PAIR_FLOW)/gds.sha256: $(PAIR_FINAL_DEF) $(PAIR_BLOCK_LEF) integration/flow/merge_gds.py FORCE
	$(call pair_stamp,,$(PAIR_BLOCK_GDS))

$(PAIR_FINAL_GDS): $(PAIR_FLOW)/gds.sha256
	$(PYTHON_EXE) integration/flow/merge_gds.py $(PAIR_FINAL_DEF) $(PAIR_BLOCK_LEF) $(PAIR_BLOCK_GDS) $@

pair-final: $(PAIR_FINAL_DEF) $(PAIR_FINAL_GDS)

# The trial's sign-off simulates the released block, the base's RTL with the ring's mend, as its sign-off run
# reads it. Synthesis and layout take the block as its Liberty cell, so they read the trial's own description.
PAIR_RELEASE_DESIGN := build/hyannis_cup/eco/ring_commit/design.json
PAIR_SIGNOFF_DESIGN := build/pair/design.json

# Under an ECO the fix's own rules make these descriptions.
ifeq ($(ECO),)
$(PAIR_RELEASE_DESIGN): FORCE
	$(MAKE) --no-print-directory $@ ECO=ring_commit
endif

$(PAIR_SIGNOFF_DESIGN): integration/design.json integration/scripts/pair_design.py $(PAIR_RELEASE_DESIGN)
	python3 integration/scripts/pair_design.py integration/design.json $(PAIR_RELEASE_DESIGN) $@

pair-design: $(PAIR_SIGNOFF_DESIGN)

# constraints and taps of the placed trial; PAIR_SIGNOFF_VARS gives a trial's -D settings
PAIR_SIGNOFF_VARS ?=

pair-early: $(PAIR_PLACE_DEF) $(PAIR_BLOCK_LEF) $(if $(filter signoff/cup_pair.toml,$(PAIR_CONFIG)),$(PAIR_SIGNOFF_DESIGN))
	signoff run $(PAIR_CONFIG) -j $(PAIR_THREADS) $(PAIR_SIGNOFF_VARS) --early $(PAIR_PLACE_DEF)

# Flat timing, in each mode and corner first with the copies as their Liberty views and then flat, with
# each copy's final netlist and parasitics under its instance. Setup is timed at SS and hold at FF. The
# flat run at FF compares both corners with the Liberty runs, so SS must come first.
PAIR_FLAT_DIR := $(PAIR_BUILD)/flat
PAIR_MODES := func shift
PAIR_CORNERS := SS FF

# $(call flat_timing,VIEW,MODE,CORNER,OUT_DIR,COPIES_WITHOUT_PARASITICS)
flat_timing = FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
    FLAT_SDC=$$(test "$(2)" = func && echo $(PAIR_FUNC_SDC) || echo $(PAIR_SHIFT_SDC)) \
    FLAT_TOP_NETLIST=$(PAIR_FLOW)/13_final.v FLAT_TOP_SPEF=$(PAIR_FLOW)/13_final_SS.spef \
    FLAT_DESIGN=$(PAIR) FLAT_BLOCK_MASTER=$(PAIR_BLOCK) FLAT_COPIES="$(PAIR_FLAT_COPIES)" \
    FLAT_BLOCK_LIB_SS=$(PAIR_BLOCK_SLOW_LIB) FLAT_BLOCK_LIB_FF=$(PAIR_BLOCK_FAST_LIB) \
    FLAT_BLOCK_NETLIST=$(PAIR_BLOCK_NETLIST) FLAT_BLOCK_SDC=$(PAIR_BLOCK_SDC) \
    $(foreach copy,$(PAIR_COPIES),FLAT_SPEF_$(copy)=$(if $(filter $(copy),$(5)),,$(PAIR_BLOCK_SPEF))) \
    sta -no_init -no_splash -threads $(PAIR_THREADS) -exit integration/scripts/flat_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
    || { grep -E '^(FAIL|FLAT TIMING|Error)' $(4)/$(1)_$(2)_$(3).log; false; }

pair-flat: $(PAIR_FLOW)/13_final.v $(PAIR_FLOW)/13_final_SS.spef integration/scripts/flat_timing.tcl $(PAIR_SDC_FILES)
	rm -rf $(PAIR_FLAT_DIR) && mkdir -p $(PAIR_FLAT_DIR)
	status=0; \
	for mode in $(PAIR_MODES); do \
	    for corner in $(PAIR_CORNERS); do \
	        $(call flat_timing,liberty,$${mode},$${corner},$(PAIR_FLAT_DIR),) || status=1; \
	        $(call flat_timing,flat,$${mode},$${corner},$(PAIR_FLAT_DIR),) || status=1; \
	        grep -E '^(FAIL|FLAT TIMING)' $(PAIR_FLAT_DIR)/flat_$${mode}_$${corner}.log || true; \
	    done; \
	done; \
	cat $(PAIR_FLAT_DIR)/boundaries_*.txt $(PAIR_FLAT_DIR)/clock_*.txt 2> /dev/null || true; \
	exit $$status

# The flat run must fail when a copy is read without its parasitics.
PAIR_FLAT_SELFTEST := $(PAIR_BUILD)/flat_selftest
PAIR_BARE_COPY := $(lastword $(PAIR_COPIES))

pair-flat-selftest: $(PAIR_FLOW)/13_final.v $(PAIR_FLOW)/13_final_SS.spef integration/scripts/flat_timing.tcl $(PAIR_SDC_FILES)
	rm -rf $(PAIR_FLAT_SELFTEST) && mkdir -p $(PAIR_FLAT_SELFTEST)
	for corner in $(PAIR_CORNERS); do \
	    $(call flat_timing,liberty,func,$${corner},$(PAIR_FLAT_SELFTEST),); \
	    if $(call flat_timing,flat,func,$${corner},$(PAIR_FLAT_SELFTEST),$(PAIR_BARE_COPY)); then \
	        echo "flat timing passed a copy without parasitics at $${corner}"; false; fi; \
	    grep -m1 '^FAIL $(PAIR_BARE_COPY): [0-9]* drivers without parasitics' $(PAIR_FLAT_SELFTEST)/flat_func_$${corner}.log; \
	done
	@echo "pair-flat-selftest: the flat run failed on a copy without parasitics"

# Static drop of the trial flat, with the top's grid and cells and each copy's own grid and cells in one layout,
# fed only at the top's bumps. The cells take the instance powers of the last sign-off runs, each copy the
# block's, and the SRAMs the block's power.macro_mw on top of them as in its sign-off. The block-only run reads
# the block's layout at its own bumps, to compare the method with the block's sign-off figures. Neither lists
# the layouts as prerequisites, so that make never reaches for the stages that wrote them.
.PHONY: pair-flat-ir pair-flat-ir-block

PAIR_FLAT_IR_DIR := $(PAIR_BUILD)/flat_ir
PAIR_FLAT_IR_DEF := $(PAIR_FLAT_IR_DIR)/$(PAIR)_flat.def
PAIR_BLOCK_DESIGN := hyannis_cup
PAIR_BLOCK_DEF := build/hyannis_cup/eco/ring_commit/final.def
PAIR_BLOCK_CONFIG := signoff/hyannis_cup_eco_ring_commit.toml
PAIR_TOP_SIGNOFF := build/signoff/$(PAIR)
PAIR_BLOCK_SIGNOFF := build/signoff/hyannis_cup_eco_ring_commit
PAIR_TOP_POWER := $(PAIR_TOP_SIGNOFF)/power/instances.tsv
PAIR_BLOCK_POWER := $(PAIR_BLOCK_SIGNOFF)/power/instances.tsv
PAIR_FLAT_IR_SCRIPTS := integration/scripts/flat_power_grid.py integration/scripts/flat_power_grid.tcl

# $(call flat_ir,RUN,DEF,CONFIG,REPORT,TOP_POWER,REGIONS)
flat_ir = mkdir -p $(PAIR_FLAT_IR_DIR) && rm -f $(PAIR_FLAT_IR_DIR)/$(1).rpt $(PAIR_FLAT_IR_DIR)/$(1).log && \
    python3 integration/scripts/flat_power_grid.py inputs $(3) $(PAIR_BLOCK_CONFIG) $(4) $(PAIR_FLAT_IR_DIR)/$(1)_inputs.tcl && \
    { FLAT_IR_RUN=$(1) FLAT_IR_DEF=$(2) FLAT_IR_INPUTS=$(PAIR_FLAT_IR_DIR)/$(1)_inputs.tcl FLAT_IR_TOP_POWER=$(5) \
    FLAT_IR_BLOCK_POWER=$(PAIR_BLOCK_POWER) FLAT_IR_BLOCK_DESIGN=$(PAIR_BLOCK_DESIGN) FLAT_IR_OUT=$(PAIR_FLAT_IR_DIR) \
    openroad -no_init -no_splash -threads $(PAIR_THREADS) -exit integration/scripts/flat_power_grid.tcl \
    > $(PAIR_FLAT_IR_DIR)/$(1).log 2>&1 || { grep -E '^(FAIL|FLAT IR|Error|\[ERROR)' $(PAIR_FLAT_IR_DIR)/$(1).log; false; }; } && \
    for rail in VDD VSS; do for region in worst $(6); do \
        grep -qE "^$$rail $$region [0-9.]+ mV [0-9.]+ % at \(" $(PAIR_FLAT_IR_DIR)/$(1).rpt \
        || { echo "$(1): no $$rail drop for $$region in $(PAIR_FLAT_IR_DIR)/$(1).rpt"; exit 1; }; \
    done; done && \
    cat $(PAIR_FLAT_IR_DIR)/$(1).rpt

# $(call inputs_present,FILES)
inputs_present = for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

pair-flat-ir: $(PAIR_FLAT_IR_SCRIPTS)
	@$(call inputs_present,$(PAIR_FINAL_DEF) $(PAIR_BLOCK_DEF) $(PAIR_TOP_POWER) $(PAIR_BLOCK_POWER) $(PAIR_TOP_SIGNOFF)/report.json)
	mkdir -p $(PAIR_FLAT_IR_DIR)
	python3 integration/scripts/flat_power_grid.py def $(PAIR_FINAL_DEF) $(PAIR_BLOCK_DEF) $(PAIR_FLAT_IR_DEF)
	$(call flat_ir,flat,$(PAIR_FLAT_IR_DEF),$(PAIR_CONFIG),$(PAIR_TOP_SIGNOFF)/report.json,$(PAIR_TOP_POWER),$(PAIR_COPIES) top)

pair-flat-ir-block: $(PAIR_FLAT_IR_SCRIPTS)
	@$(call inputs_present,$(PAIR_BLOCK_DEF) $(PAIR_BLOCK_POWER) $(PAIR_BLOCK_SIGNOFF)/report.json)
	$(call flat_ir,block,$(PAIR_BLOCK_DEF),$(PAIR_BLOCK_CONFIG),$(PAIR_BLOCK_SIGNOFF)/report.json,,block)

# The trial of the 1.2 GHz speed grade, cup_pair_1200: the same rules on the grade's committed views and layout,
# with the top's clock at 833 ps, in a folder of its own. Its sign-off reads the grade's block run, so that run
# comes first (make signoff).
PAIR_GRADE_BUILD := build/pair_1200
PAIR_GRADE_DESIGN := $(PAIR_GRADE_BUILD)/design.json
pair_grade_make = $(MAKE) --no-print-directory PAIR_BUILD=$(PAIR_GRADE_BUILD) PAIR_CONFIG=signoff/cup_pair_1200.toml \
    PAIR_FUNC_SDC=integration/constraints/func_1200.sdc PAIR_VIEWS=eco/ring_commit/views_1200 \
    PAIR_BLOCK_BUILD=$(GRADE_BUILD)/eco/ring_commit/views

.PHONY: pair-1200-final pair-1200-flat pair-1200-early

PAIR_GRADE_RELEASE_DESIGN := $(GRADE_BUILD)/eco/ring_commit/design.json

ifeq ($(ECO),)
$(PAIR_GRADE_RELEASE_DESIGN): FORCE
	$(grade_make) $@ $(GRADE_ECO_ARGS)
endif

$(PAIR_GRADE_DESIGN): integration/design.json integration/constraints/func_1200.sdc scripts/grade_design.py \
    integration/scripts/pair_design.py $(PAIR_GRADE_RELEASE_DESIGN)
	@mkdir -p $(@D)
	python3 integration/scripts/pair_design.py integration/design.json $(PAIR_GRADE_RELEASE_DESIGN) $@
	python3 scripts/grade_design.py $@ 0.833 integration/constraints/func_1200.sdc $@

pair-1200-final: $(PAIR_GRADE_DESIGN)
	$(pair_grade_make) pair-final

pair-1200-flat:
	$(pair_grade_make) pair-flat

pair-1200-early: $(PAIR_GRADE_DESIGN)
	$(pair_grade_make) pair-early

pair-clean:
	rm -rf $(PAIR_BUILD) build/signoff/$(PAIR).early

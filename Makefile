TOP := hyannis_cup
BUILD := build/$(TOP)
CONFIG := signoff/$(TOP).toml
TOOLS_DIR := tools

include $(TOOLS_DIR)/tools.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: tools-present all synth floorplan place cts route final equiv bench early floorplan-check ci signoff clean FORCE

all: final

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CORES := 8

# A stage runs again only when the content of its inputs or its tool's version changes, never on dates alone.
# The stamp is rewritten only when its text differs, so an unchanged input leaves it older than the results.
# $(call stamp,TOOL_VERSION)
define stamp
@mkdir -p $(@D)
@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call stamp,$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(TOP),$(FUNC_SDC),$(SYNTH_DIR),$(RTL_FILES))
	cat $(SYNTH_DIR)/counts.rpt

synth: $(SYNTH_NETLIST)

# layout stages, each a script of flow/ that opens the last stage's database in FLOW_RESULTS
export FLOW_RESULTS := $(BUILD)/flow
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_THREADS := $(PNR_THREADS)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

# $(call flow_stage,STAGE,INPUT,SCRIPT,MORE_OUTPUTS)
define flow_stage
$(FLOW_RESULTS)/$(1).sha256: $(2) $(FLOW_COMMON) flow/$(3).tcl FORCE
	$$(call stamp,$$(PNR_VERSION))

$(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).def $(4) &: $(FLOW_RESULTS)/$(1).sha256
	$$(call run_pnr_step,flow/$(3).tcl,$(1))
endef

$(eval $(call flow_stage,1_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call flow_stage,2_scan_swap,$(FLOW_RESULTS)/1_floorplan.odb,scan_swap))
$(eval $(call flow_stage,3_macros,$(FLOW_RESULTS)/2_scan_swap.odb,macros))
$(eval $(call flow_stage,4_pins,$(FLOW_RESULTS)/3_macros.odb,pins))
$(eval $(call flow_stage,5_taps,$(FLOW_RESULTS)/4_pins.odb,taps))
$(eval $(call flow_stage,6_power_grid,$(FLOW_RESULTS)/5_taps.odb,power_grid))
$(eval $(call flow_stage,7_global_place,$(FLOW_RESULTS)/6_power_grid.odb,global_place))
$(eval $(call flow_stage,8_scan_stitch,$(FLOW_RESULTS)/7_global_place.odb,scan_stitch))
$(eval $(call flow_stage,9_placed,$(FLOW_RESULTS)/8_scan_stitch.odb,repair_place,$(FLOW_RESULTS)/9_placed.v))
$(eval $(call flow_stage,10_cts,$(FLOW_RESULTS)/9_placed.odb,cts))
$(eval $(call flow_stage,11_route,$(FLOW_RESULTS)/10_cts.odb,route))
$(eval $(call flow_stage,12_final,$(FLOW_RESULTS)/11_route.odb,final))

floorplan: $(FLOW_RESULTS)/6_power_grid.odb

PLACE_DEF := $(FLOW_RESULTS)/9_placed.def
PLACE_NETLIST := $(FLOW_RESULTS)/9_placed.v

place: $(PLACE_DEF) $(PLACE_NETLIST)

cts: $(FLOW_RESULTS)/10_cts.odb

route: $(FLOW_RESULTS)/11_route.odb

FINAL_DEF := $(FLOW_RESULTS)/12_final.def
FINAL_GDS := $(FLOW_RESULTS)/12_final.gds

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DEF) $@

final: $(FINAL_DEF) $(FINAL_GDS)

# equivalence of the placed netlist with the RTL, with scan held off and its outputs taken away
EQUIV_DIR := $(BUILD)/equiv

equiv: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref
	$(call write_reference,$(TOP),$(EQUIV_DIR)/ref,scan_out,$(RTL_FILES))
	$(call prove_equivalence,$(TOP),$(PLACE_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR),clk ring_clk,scan_en=0,scan_out)

# sign-off runs
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$(TOP).bench

early: $(PLACE_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACE_DEF)

floorplan-check: $(PLACE_DEF)
	FLOORPLAN_DEF=$(PLACE_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

ci: tools-present bench place equiv early floorplan-check

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf $(BUILD) build/signoff/$(TOP) build/signoff/$(TOP).bench build/signoff/$(TOP).early

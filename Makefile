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
.PHONY: tools-present all synth floorplan place cts route final views views-commit pair-ci clock-report equiv synth-equiv frozen-equiv bench early floorplan-check ci ci-block signoff clean FORCE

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
export FLOW_TOP := $(TOP)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_THREADS := $(PNR_THREADS)
# A speed grade sets these: its own settings, read after flow/settings.tcl, and the DEF whose die, core, macro
# places and pins it keeps. The block leaves both empty.
FLOW_EXTRA_SETTINGS ?=
FLOW_FLOORPLAN_DEF ?=
export FLOW_EXTRA_SETTINGS FLOW_FLOORPLAN_DEF
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/fixed_floorplan.tcl $(FLOW_EXTRA_SETTINGS) $(SDC_FILES) \
    $(TOOLS_DIR)/pnr_stage.tcl $(TOOLS_DIR)/pnr_hooks.tcl

# $(call flow_stage,STAGE,INPUT,SCRIPT,MORE_OUTPUTS,MORE_INPUTS)
define flow_stage
$(FLOW_RESULTS)/$(1).sha256: $(2) $(FLOW_COMMON) flow/$(3).tcl $(5) FORCE
	$$(call stamp,$$(PNR_VERSION))

$(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).def $(4) &: $(FLOW_RESULTS)/$(1).sha256
	$$(call run_pnr_step,flow/$(3).tcl,$(1))
endef

$(eval $(call flow_stage,1_floorplan,$(SYNTH_NETLIST),floorplan,,$(FLOW_FLOORPLAN_DEF)))
$(eval $(call flow_stage,2_scan_swap,$(FLOW_RESULTS)/1_floorplan.odb,scan_swap))
$(eval $(call flow_stage,3_macros,$(FLOW_RESULTS)/2_scan_swap.odb,macros,,$(FLOW_FLOORPLAN_DEF)))
$(eval $(call flow_stage,4_pins,$(FLOW_RESULTS)/3_macros.odb,pins,,$(FLOW_FLOORPLAN_DEF)))
$(eval $(call flow_stage,5_taps,$(FLOW_RESULTS)/4_pins.odb,taps))
$(eval $(call flow_stage,6_power_grid,$(FLOW_RESULTS)/5_taps.odb,power_grid))
$(eval $(call flow_stage,7_global_place,$(FLOW_RESULTS)/6_power_grid.odb,global_place))
$(eval $(call flow_stage,7_spares,$(FLOW_RESULTS)/7_global_place.odb,spares,,flow/sram_clock.tcl))
$(eval $(call flow_stage,8_scan_stitch,$(FLOW_RESULTS)/7_spares.odb,scan_stitch))
$(eval $(call flow_stage,9_placed,$(FLOW_RESULTS)/8_scan_stitch.odb,repair_place,$(FLOW_RESULTS)/9_placed.v))

# clock tree to final database, timed at the slow and fast corners
CORNERS_TCL := flow/corners.tcl flow/sram_clock.tcl
$(eval $(call flow_stage,10_clock_tree,$(FLOW_RESULTS)/9_placed.odb,clock_tree,,$(CORNERS_TCL) flow/scan_order.tcl))
$(eval $(call flow_stage,11_global_route,$(FLOW_RESULTS)/10_clock_tree.odb,global_route,,$(CORNERS_TCL)))
$(eval $(call flow_stage,12_detailed_route,$(FLOW_RESULTS)/11_global_route.odb,detailed_route,,$(CORNERS_TCL)))
$(eval $(call flow_stage,13_fill,$(FLOW_RESULTS)/12_detailed_route.odb,fill,,$(CORNERS_TCL)))
$(eval $(call flow_stage,14_final,$(FLOW_RESULTS)/13_fill.odb,final,$(FLOW_RESULTS)/14_final.v $(FLOW_RESULTS)/14_final.spef,$(CORNERS_TCL)))

floorplan: $(FLOW_RESULTS)/6_power_grid.odb

PLACE_DEF := $(FLOW_RESULTS)/9_placed.def
PLACE_NETLIST := $(FLOW_RESULTS)/9_placed.v

place: $(PLACE_DEF) $(PLACE_NETLIST)

cts: $(FLOW_RESULTS)/10_clock_tree.odb

route: $(FLOW_RESULTS)/12_detailed_route.odb

FINAL_DEF := $(FLOW_RESULTS)/14_final.def
FINAL_GDS := $(FLOW_RESULTS)/14_final.gds

$(FLOW_RESULTS)/gds.sha256: $(FINAL_DEF) flow/merge_gds.py FORCE
	$(call stamp,)

$(FINAL_GDS): $(FLOW_RESULTS)/gds.sha256
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DEF) $@

final: $(FINAL_DEF) $(FINAL_GDS)

# hand-off views, each corner's timing model written in a session of its own
VIEWS_DIR := $(FLOW_RESULTS)/views

$(VIEWS_DIR)/inputs.sha256: $(FLOW_RESULTS)/14_final.odb $(FLOW_RESULTS)/14_final.spef $(FINAL_GDS) flow/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PNR_VERSION))

VIEW_INPUTS := $(VIEWS_DIR)/inputs.sha256

$(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).gds \
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef &: $(VIEW_INPUTS)
	VIEW_CORNER=slow $(call run_pnr_step,flow/views.tcl,views_slow)

$(VIEWS_DIR)/$(TOP)_typical.lib: $(VIEW_INPUTS)
	VIEW_CORNER=typical $(call run_pnr_step,flow/views.tcl,views_typical)

$(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEW_INPUTS)
	VIEW_CORNER=fast $(call run_pnr_step,flow/views.tcl,views_fast)

VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_typical.lib $(TOP)_fast.lib

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# The LEF and Liberty views are committed, and sign-off holds them to the ones built again.
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/

# The 1.2 GHz speed grade of release 1.4: release 1.2's RTL, timed with clk at 833 ps from synthesis on and laid
# out in release 1.2's die, core, macro places and pins, which it reads from release 1.2's final DEF. It is built
# by these same rules into a folder of its own, with its own constraints and settings, by a make of its own.
GRADE := $(TOP)_1200
GRADE_BUILD := build/$(GRADE)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SDC := constraints/func_1200.sdc
GRADE_SETTINGS := flow/grade_1200.tcl
GRADE_DESIGN := $(GRADE_BUILD)/design.json
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) \
    FLOW_EXTRA_SETTINGS=$(GRADE_SETTINGS) FLOW_FLOORPLAN_DEF=$(FINAL_DEF)

.PHONY: grade grade-synth grade-place grade-route grade-views grade-views-commit grade-own-checks grade-floorplan-check \
    grade-path-classes grade-sram-hold grade-synth-equiv grade-early grade-ci

$(GRADE_DESIGN): design.json $(GRADE_SDC) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json 0.833 $(GRADE_SDC) $@

grade-synth:
	$(grade_make) synth

grade-place: $(FINAL_DEF)
	$(grade_make) place

grade-route: $(FINAL_DEF)
	$(grade_make) route

grade: $(FINAL_DEF) $(GRADE_DESIGN)
	$(grade_make) final

grade-views: $(FINAL_DEF)
	$(grade_make) views

grade-views-commit: grade-views
	mkdir -p views/$(GRADE)
	cp $(addprefix $(GRADE_BUILD)/flow/views/,$(VIEW_FILES)) views/$(GRADE)/

grade-floorplan-check: $(FINAL_DEF)
	$(grade_make) floorplan-check

grade-own-checks: $(FINAL_DEF)
	$(grade_make) own-checks CHECK_FUNC_SDC=$(GRADE_SDC)

grade-synth-equiv:
	$(grade_make) synth-equiv

# constraints and taps of the grade's placement and of its trial's, and the grade's floorplan against its targets
grade-early: $(FINAL_DEF) $(GRADE_DESIGN)
	$(grade_make) early CONFIG=$(GRADE_CONFIG)

grade-ci: grade-early grade-floorplan-check
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory pair-1200-early

grade-path-classes: $(FINAL_DEF)
	$(grade_make) path-classes CHECK_FUNC_SDC=$(GRADE_SDC) PATH_CLASS_STAGE=$(PATH_CLASS_STAGE)

grade-sram-hold: $(FINAL_DEF)
	$(grade_make) sram-hold SRAM_HOLD_STAGE=$(SRAM_HOLD_STAGE)

# The ring's mend in metal on the grade's layout, with its own patch of the change, its own checks and its views
.PHONY: grade-ring-commit grade-ring-commit-views-commit
GRADE_ECO_ARGS = ECO=ring_commit ECO_PATCHES=eco/ring_commit/patch_1200.txt ECO_CONFIG=signoff/$(GRADE)_eco_ring_commit.toml \
    ECO_DESIGN_PERIOD=0.833 ECO_BASE_VIEWS=views/$(GRADE) ECO_VIEWS_COMMIT=eco/ring_commit/views_1200 \
    CHECK_FUNC_SDC=$(GRADE_SDC)

grade-ring-commit: $(FINAL_DEF) $(GRADE_DESIGN)
	$(grade_make) eco eco-checks eco-views $(GRADE_ECO_ARGS)

grade-ring-commit-views-commit: $(FINAL_DEF) $(GRADE_DESIGN)
	$(grade_make) eco-views-commit $(GRADE_ECO_ARGS)

# equivalence of the placed netlist with the RTL, with scan held off and its outputs taken away
EQUIV_DIR := $(BUILD)/equiv

equiv: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref
	$(call write_reference,$(TOP),$(EQUIV_DIR)/ref,scan_out,$(RTL_FILES))
	$(call prove_equivalence,$(TOP),$(PLACE_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR),clk ring_clk,scan_en=0,scan_out)

# equivalence of the synthesized netlist with the RTL, for a layout whose rtl check in sign-off rests on random
# runs or pairs registers by function; sign-off's equiv check proves the layout against this netlist
SYNTH_EQUIV_DIR := $(BUILD)/synth_equiv

synth-equiv: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_EQUIV_DIR) && mkdir -p $(SYNTH_EQUIV_DIR)/ref
	$(call write_reference,$(TOP),$(SYNTH_EQUIV_DIR)/ref,,$(RTL_FILES))
	($(call prove_equivalence,$(TOP),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_EQUIV_DIR),clk ring_clk,,)) \
	    > $(SYNTH_EQUIV_DIR)/proof.log 2>&1 || { tail -20 $(SYNTH_EQUIV_DIR)/proof.log; false; }
	tail -3 $(SYNTH_EQUIV_DIR)/proof.log

# The RTL changed after the freeze, so it is proved equal to the frozen RTL both ways, each revision against the
# netlist synthesized from the other. The tensor's and the classifier's arrays were declared anew at
# ARRAY_RTL_COMMIT, and in a proof of the whole block the checker finds no relation between the renamed
# registers of those arrays, so that step is proved module by module, with every other file unchanged. The
# steps before it (assertions alone) and after it are proved on the whole block. A module's synthesis exits
# with an error on the block's constraints that name nothing in it, so only its netlist is required. This
# needs the repository's history.
FROZEN_RTL_COMMIT := 72e86d3
ARRAY_RTL_COMMIT := f48c14d
ARRAY_MODULES := cup_tensor cup_classifier
FROZEN_DIR := $(BUILD)/frozen
FROZEN_SOURCE := $(FROZEN_DIR)/source

design_files = $(shell git show $(1):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
module_files = $(addprefix $(FROZEN_SOURCE)/$(2)/rtl/,cup_pkg.sv cup_tables_pkg.sv cup_clock_gate.sv $(1).sv)

# $(call frozen_synth,TOP,REVISION,SDC,FILES)
frozen_synth = mkdir -p $(FROZEN_DIR)/synth/$(1)_$(2) && $(call synthesize,$(1),$(3),$(FROZEN_DIR)/synth/$(1)_$(2),$(4))

# $(call frozen_proof,TOP,NETLIST_REVISION,RTL_REVISION,RTL_FILES,CLOCKS), in a subshell of its own because the
# proof ends in the proof's folder
frozen_proof = (mkdir -p $(FROZEN_DIR)/proof/$(1)_$(2)_$(3)/ref \
    && $(call write_reference,$(1),$(FROZEN_DIR)/proof/$(1)_$(2)_$(3)/ref,,$(4)) \
    && $(call prove_equivalence,$(1),$(FROZEN_DIR)/synth/$(1)_$(2)/$(1).v,$(FROZEN_DIR)/synth/$(1)_$(2)/stages,$(FROZEN_DIR)/proof/$(1)_$(2)_$(3),$(5),,))

FROZEN_FILES = $(addprefix $(FROZEN_SOURCE)/frozen/,$(call design_files,$(FROZEN_RTL_COMMIT)))
BEFORE_FILES = $(addprefix $(FROZEN_SOURCE)/before/,$(call design_files,$(ARRAY_RTL_COMMIT)^))
ARRAY_FILES = $(addprefix $(FROZEN_SOURCE)/arrays/,$(call design_files,$(ARRAY_RTL_COMMIT)))
WORKING_FILES = $(addprefix $(FROZEN_SOURCE)/working/,$(RTL_FILES))

frozen-equiv:
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_SOURCE)/frozen $(FROZEN_SOURCE)/before $(FROZEN_SOURCE)/arrays $(FROZEN_SOURCE)/working
	git archive $(FROZEN_RTL_COMMIT) rtl design.json | tar -x -C $(FROZEN_SOURCE)/frozen
	git archive $(ARRAY_RTL_COMMIT)^ rtl design.json | tar -x -C $(FROZEN_SOURCE)/before
	git archive $(ARRAY_RTL_COMMIT) rtl design.json | tar -x -C $(FROZEN_SOURCE)/arrays
	cp -r rtl design.json $(FROZEN_SOURCE)/working/
	git diff --quiet $(ARRAY_RTL_COMMIT)^ $(ARRAY_RTL_COMMIT) -- rtl design.json $(foreach module,$(ARRAY_MODULES),':!rtl/$(module).sv') \
	    || { echo "frozen-equiv: $(ARRAY_RTL_COMMIT) changes more than $(ARRAY_MODULES)"; false; }

	# assertions after the freeze
	$(call frozen_synth,$(TOP),frozen,$(FUNC_SDC),$(FROZEN_FILES))
	$(call frozen_synth,$(TOP),before,$(FUNC_SDC),$(BEFORE_FILES))
	$(call frozen_proof,$(TOP),frozen,before,$(BEFORE_FILES),clk ring_clk)
	$(call frozen_proof,$(TOP),before,frozen,$(FROZEN_FILES),clk ring_clk)

	# arrays declared anew, module by module
	echo 'create_clock -name clk -period 888 [get_ports clk]' > $(FROZEN_DIR)/module.sdc
	$(foreach module,$(ARRAY_MODULES),$(call frozen_synth,$(module),before,$(FROZEN_DIR)/module.sdc,$(call module_files,$(module),before)) || true;)
	$(foreach module,$(ARRAY_MODULES),$(call frozen_synth,$(module),arrays,$(FROZEN_DIR)/module.sdc,$(call module_files,$(module),arrays)) || true;)
	$(foreach module,$(ARRAY_MODULES),test -s $(FROZEN_DIR)/synth/$(module)_before/$(module).v && test -s $(FROZEN_DIR)/synth/$(module)_arrays/$(module).v &&) true
	$(foreach module,$(ARRAY_MODULES),$(call frozen_proof,$(module),before,arrays,$(call module_files,$(module),arrays),clk) &&) true
	$(foreach module,$(ARRAY_MODULES),$(call frozen_proof,$(module),arrays,before,$(call module_files,$(module),before),clk) &&) true

	# threshold products and everything after the arrays
	$(call frozen_synth,$(TOP),arrays,$(FUNC_SDC),$(ARRAY_FILES))
	$(call frozen_synth,$(TOP),working,$(FUNC_SDC),$(WORKING_FILES))
	$(call frozen_proof,$(TOP),arrays,working,$(WORKING_FILES),clk ring_clk)
	$(call frozen_proof,$(TOP),working,arrays,$(ARRAY_FILES),clk ring_clk)
	@echo "frozen-equiv: every step from the frozen RTL to the working RTL is proved equivalent both ways"

# sign-off runs
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

early: $(PLACE_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACE_DEF)

floorplan-check: $(PLACE_DEF)
	FLOORPLAN_DEF=$(PLACE_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

# The block's checks and the derivative's run side by side, each in build folders of its own, and the
# derivative's log follows the block's.
ci: tools-present
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory -k fw-ci > build/ci_fw.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory -k ci-block || status=1; \
	wait $$lane || { echo "ci: the derivative's checks failed"; status=1; }; \
	echo "ci: the derivative's checks"; cat build/ci_fw.log; \
	exit $$status

ci-block: bench place equiv early floorplan-check pair-ci grade-ci ring-commit-selftest

# The trial's early run reads the block's views, so the block is built to its views first.
pair-ci: views
	$(MAKE) --no-print-directory pair-early

# Both levels of both grades and of the full-width derivative are built and signed off, each trial after its
# block, whose passing run it needs, and each ECO of the release is built on the block's layout and signed off
# with its own configuration. Every release carries the ring's mend in metal, so each frozen layout is signed off
# as built and again with the mend, and each trial reads the mended block's run. The own checks, the ECOs, the
# grade, the derivative and the trials run even when a block's run fails, and any failure fails the target.
# SIGNOFF_FLAGS passes --record or --release to every run.
ECOS := ring_commit trial video_range
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory ring-commit-selftest || status=1; \
	for eco in $(ECOS); do \
	    $(MAKE) --no-print-directory eco eco-checks eco-views ECO=$$eco || status=1; \
	    signoff run signoff/$(TOP)_eco_$$eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory pair-final pair-flat pair-design || status=1; \
	signoff run signoff/cup_pair.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade grade-views || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-ring-commit || status=1; \
	signoff run signoff/$(GRADE)_eco_ring_commit.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pair-1200-final pair-1200-flat || status=1; \
	signoff run signoff/cup_pair_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fw fw-views || status=1; \
	signoff run $(FW_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fw-own-checks fw-unit || status=1; \
	$(MAKE) --no-print-directory fw-ring-commit || status=1; \
	signoff run signoff/$(FW)_eco_ring_commit.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fw-trial-final fw-trial-flat || status=1; \
	$(MAKE) --no-print-directory fw-trial-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff/$(TOP) build/signoff/$(TOP).bench build/signoff/$(TOP).early

# the project's own checks, for what the sign-off command does not measure
include $(TOOLS_DIR)/simulate.mk

.PHONY: own-checks own-checks-selftest scan-shift xcheck clock-check cell-check spare-check read-port-check read-port-report \
    path-classes sram-hold

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
SCAN_NETLIST ?= $(FLOW_RESULTS)/14_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
CHECK_DEF ?= $(FINAL_DEF)
CHECK_SPEF ?= $(FLOW_RESULTS)/14_final.spef
CHECK_SDC ?=
CHECK_FUNC_SDC ?=
CHECK_TREE ?= 1
CHECK_MODES := func shift
CHECK_CORNERS := SS TT FF
CELL_MODELS = $(CHECK_DIR)/cell_models.v
MACRO_MODEL_FILES := $(shell python3 -c 'import json; print(" ".join(f for m in json.load(open("design.json"))["macros"] for f in m["model"]))')
OWN_CHECKS := scan-shift xcheck clock-check cell-check spare-check read-port-check read-port-report clock-report

# $(call check_layout,SCRIPT,MODE,CORNER,OUT)
check_layout = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) \
    CHECK_TREE=$(CHECK_TREE) \
    CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_THREADS=$(CHECK_THREADS) CHECK_REPORT=$(4).txt \
    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/$(1).tcl > $(4).log 2>&1 \
    || { grep -E '^(FAIL|Error|\[ERROR)' $(4).log | head -20; false; }

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

SCAN_TB ?= tb/cup_scan_tb.sv

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_TB) scripts/scan_chain_include.py
	rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chain_include.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECK_DIR)/scan/scan_chains.svh
	$(call simulate,cup_scan_tb,$(CELL_MODELS) $(MACRO_MODEL_FILES) $(SCAN_NETLIST) $(SCAN_TB),$(CHECK_DIR)/scan,SCAN SHIFT PASS)
	grep '^chain' $(CHECK_DIR)/scan/sim.log

XCHECK_TB ?= tb/cup_xcheck_tb.sv

xcheck: $(CELL_MODELS) $(RTL_FILES) $(MACRO_MODEL_FILES) $(XCHECK_TB)
	rm -rf $(CHECK_DIR)/xcheck && mkdir -p $(CHECK_DIR)/xcheck
	$(call simulate,cup_xcheck_tb,$(CELL_MODELS) $(MACRO_MODEL_FILES) $(RTL_FILES) $(XCHECK_TB),$(CHECK_DIR)/xcheck,XCHECK PASS)
	grep '^xcheck' $(CHECK_DIR)/xcheck/sim.log

clock-check: $(CHECK_DEF) $(CHECK_SPEF) scripts/check_clocks.tcl scripts/open_layout.tcl
	rm -rf $(CHECK_DIR)/clocks && mkdir -p $(CHECK_DIR)/clocks
	status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        $(call check_layout,check_clocks,$$mode,$$corner,$(CHECK_DIR)/clocks/$${mode}_$$corner) || status=1; \
	    done; \
	done; \
	cat $(CHECK_DIR)/clocks/*.txt 2> /dev/null || true; \
	exit $$status

cell-check: $(CHECK_DEF) scripts/check_cells.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(CHECK_DEF) CHECK_REPORT=$(CHECK_DIR)/cells.txt openroad -exit -no_splash -threads $(CHECK_THREADS) \
	    scripts/check_cells.tcl > $(CHECK_DIR)/cells.log 2>&1 || { tail -5 $(CHECK_DIR)/cells.log; false; }
	cat $(CHECK_DIR)/cells.txt

# spare gates and flops within one cluster pitch of every unit
SPARE_PITCH := $(shell sed -n 's/^set spare_pitch //p' flow/settings.tcl)

spare-check: $(CHECK_DEF) scripts/spare_reach.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/spare_reach.py $(CHECK_DEF) $(SPARE_PITCH) | tee $(CHECK_DIR)/spares.txt

read-port-check: $(CHECK_DEF) $(CHECK_SPEF) scripts/check_read_ports.tcl scripts/open_layout.tcl
	@mkdir -p $(CHECK_DIR)
	$(call check_layout,check_read_ports,func,SS,$(CHECK_DIR)/read_ports)
	cat $(CHECK_DIR)/read_ports.txt

# setup at SS and hold at FF, each corner in a session of its own, joined into one report
READ_PORT_DIR = $(CHECK_DIR)/read_port_report

read-port-report: $(CHECK_DEF) $(CHECK_SPEF) scripts/report_read_ports.tcl scripts/open_layout.tcl
	rm -rf $(READ_PORT_DIR) $(CHECK_DIR)/read_ports_report.txt && mkdir -p $(READ_PORT_DIR)
	status=0; \
	$(call check_layout,report_read_ports,func,SS,$(READ_PORT_DIR)/setup_SS) || status=1; \
	$(call check_layout,report_read_ports,func,FF,$(READ_PORT_DIR)/hold_FF) || status=1; \
	tclsh scripts/report_read_ports.tcl $(READ_PORT_DIR)/setup_SS.txt $(READ_PORT_DIR)/hold_FF.txt \
	    $(CHECK_DIR)/read_ports_report.txt || status=1; \
	exit $$status

# setup by path class at SS, the SLVT share by unit and, once the tree is built, the clock insertion delay
# Stages before 14_final have no extracted parasitics, so they are estimated from placement.
PATH_CLASS_STAGE ?= 14_final
PATH_CLASS_SELFTEST ?= 0

path-classes: CHECK_DEF = $(FLOW_RESULTS)/$(PATH_CLASS_STAGE).def
path-classes: CHECK_SPEF = $(if $(filter 14_final,$(PATH_CLASS_STAGE)),$(FLOW_RESULTS)/14_final.spef)
path-classes: CHECK_TREE = $(if $(filter 9_placed,$(PATH_CLASS_STAGE)),0,1)
path-classes: $(FLOW_RESULTS)/$(PATH_CLASS_STAGE).def scripts/report_path_classes.tcl scripts/open_layout.tcl
	@mkdir -p $(CHECK_DIR)
	PATH_CLASS_SELFTEST=$(PATH_CLASS_SELFTEST) \
	$(call check_layout,report_path_classes,func,SS,$(CHECK_DIR)/path_classes_$(PATH_CLASS_STAGE))
	cat $(CHECK_DIR)/path_classes_$(PATH_CLASS_STAGE).txt

# hold at the SRAM inputs as the flow's hold repair finds it: a stage's database with its hold buffers taken out,
# opened in the router's session as the flow opens it (scripts/report_sram_hold.tcl)
SRAM_HOLD_STAGE ?= 10_clock_tree
PNR_CHECKS_sram_hold_$(SRAM_HOLD_STAGE) := clocked

sram-hold: $(FLOW_RESULTS)/$(SRAM_HOLD_STAGE).odb scripts/report_sram_hold.tcl flow/corners.tcl $(FLOW_COMMON)
	@mkdir -p $(CHECK_DIR)
	SRAM_HOLD_STAGE=$(SRAM_HOLD_STAGE) SRAM_HOLD_REPORT=$(CHECK_DIR)/sram_hold_$(SRAM_HOLD_STAGE).txt \
	    $(call run_pnr_step,scripts/report_sram_hold.tcl,sram_hold_$(SRAM_HOLD_STAGE))
	cat $(CHECK_DIR)/sram_hold_$(SRAM_HOLD_STAGE).txt

# clock tree figures at SS and FF, each corner in a session of its own
# An earlier stage is reported with CHECK_DEF set to its DEF and CHECK_SPEF left empty, and its parasitics are
# then estimated from placement.
CLOCK_REPORT_DIR = $(CHECK_DIR)/clock_report

clock-report: $(CHECK_DEF) $(CHECK_SPEF) scripts/report_clocks.tcl scripts/open_layout.tcl
	rm -rf $(CLOCK_REPORT_DIR) $(CHECK_DIR)/clock_report.txt && mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	for corner in SS FF; do \
	    $(call check_layout,report_clocks,func,$$corner,$(CLOCK_REPORT_DIR)/$$corner) || status=1; \
	done; \
	tclsh scripts/report_clocks.tcl $(CLOCK_REPORT_DIR)/SS.txt $(CLOCK_REPORT_DIR)/FF.txt \
	    $(CHECK_DIR)/clock_report.txt || status=1; \
	exit $$status

# Each check runs once on a faulty copy of its input and must fail there with the expected message.
SELFTEST_DIR := $(CHECK_DIR)/selftest

own-checks-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_DEF) $(PLACE_DEF) scripts/bad_inputs.py scripts/bad_floorplans.py
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	python3 scripts/bad_inputs.py broken-chain $(SCAN_CHAINS) $(SCAN_NETLIST) $(SELFTEST_DIR)/broken_chain.v
	if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SELFTEST_DIR)/broken_chain.v \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/scan.log 2>&1; then echo "scan shift passed a broken chain"; false; fi
	grep -m1 'chain 2: .* flops long' $(SELFTEST_DIR)/scan/sim.log
	python3 scripts/bad_inputs.py undriven-output rtl/$(TOP).sv $(SELFTEST_DIR)/$(TOP).sv
	if $(MAKE) --no-print-directory xcheck RTL_FILES="$(patsubst rtl/$(TOP).sv,$(SELFTEST_DIR)/$(TOP).sv,$(RTL_FILES))" \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/xcheck.log 2>&1; then echo "xcheck passed an undriven output"; false; fi
	grep -m1 'ring_pending [xz]' $(SELFTEST_DIR)/xcheck/sim.log
	python3 scripts/bad_inputs.py unclocked-sram $(CHECK_DEF) $(SELFTEST_DIR)/unclocked_sram.def
	if $(MAKE) --no-print-directory clock-check CHECK_DEF=$(SELFTEST_DIR)/unclocked_sram.def CHECK_MODES=func \
	    CHECK_CORNERS=FF CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/clocks.log 2>&1; then echo "clock check passed an unclocked SRAM"; false; fi
	grep -m1 'FAIL .* without a clock arrival: .*u_ram/clk' $(SELFTEST_DIR)/clocks/func_FF.txt
	if $(MAKE) --no-print-directory clock-report CHECK_DEF=$(SELFTEST_DIR)/unclocked_sram.def \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/clock_report.log 2>&1; then echo "clock report passed an unclocked SRAM"; false; fi
	grep -m1 'FAIL .*u_ram/clk without an arrival' $(SELFTEST_DIR)/clock_report.txt
	python3 scripts/bad_inputs.py all-slvt $(CHECK_DEF) $(SELFTEST_DIR)/all_slvt.def
	if $(MAKE) --no-print-directory cell-check CHECK_DEF=$(SELFTEST_DIR)/all_slvt.def \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/cells.log 2>&1; then echo "cell check passed an SLVT layout"; false; fi
	grep -m1 'FAIL SLVT share' $(SELFTEST_DIR)/cells.txt
	python3 scripts/bad_inputs.py sparse-spares $(CHECK_DEF) $(SELFTEST_DIR)/sparse_spares.def
	if $(MAKE) --no-print-directory spare-check CHECK_DEF=$(SELFTEST_DIR)/sparse_spares.def \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/spares.log 2>&1; then echo "spare check passed a layout without western spares"; false; fi
	grep -m1 '^classifier .*FAIL' $(SELFTEST_DIR)/spares.txt
	python3 scripts/bad_inputs.py short-period $(FUNC_SDC) $(SELFTEST_DIR)/func.sdc
	cp constraints/common.sdc $(SELFTEST_DIR)/
	if $(MAKE) --no-print-directory read-port-check CHECK_SDC=$(SELFTEST_DIR)/func.sdc \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/read_ports.log 2>&1; then echo "read-port check passed a short period"; false; fi
	grep -m1 'FAIL read port' $(SELFTEST_DIR)/read_ports.txt
	if $(MAKE) --no-print-directory read-port-report CHECK_SDC=$(SELFTEST_DIR)/func.sdc \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/read_port_report.log 2>&1; then echo "read-port report passed a short period"; false; fi
	grep -m1 '^FAIL lane [01] row [0-3]: setup slack -' $(SELFTEST_DIR)/read_ports_report.txt
	if $(MAKE) --no-print-directory path-classes PATH_CLASS_SELFTEST=1 \
	    CHECK_DIR=$(SELFTEST_DIR) > $(SELFTEST_DIR)/path_classes.log 2>&1; then echo "path-class report passed a class without paths"; false; fi
	grep -m1 '^FAIL window to tensor: nothing matches -from' $(SELFTEST_DIR)/path_classes_14_final.txt
	python3 scripts/bad_floorplans.py $(PLACE_DEF) $(SELFTEST_DIR)/floorplans
	@echo "own-checks-selftest: every check failed on its faulty input"

# unit benches and the model's self-test, outside sign-off
.PHONY: unit
unit:
	python3 -m unittest discover -s tests/model
	tests/unit/run.sh build/unit
	tests/unit/datapath/run.sh build/unit/datapath
	verilator --binary --timing -j 4 --top-module cup_sram_tb -Mdir build/unit/sram tb/cup_sram_tb.sv \
	    rtl/cup_sram_256x256.sv rtl/cup_sram_256x32.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeram7_256x32.sv
	build/unit/sram/Vcup_sram_tb
include integration/pair.mk
include eco/eco.mk
include full_width/full_width.mk
include integration/fw_trial.mk

# metal-only ECO on the final layout
.PHONY: eco eco-endpoints eco-source eco-synth-equiv eco-synth-equiv-selftest eco-equiv eco-checks eco-unit eco-selftest

ECO ?=
ECO_SOURCE ?= eco/$(ECO)

# Release 1.3 is built on release 1.2's base layers and carries the ring's mend with its own change, so its
# patches follow the mend's, in both the layout and the sources.
ECO_CARRIED_video_range := ring_commit
ECO_CARRIED := $(ECO_CARRIED_$(ECO))

# A layout other than the block's names its own patch of the same change.
ECO_PATCHES ?= $(foreach eco,$(ECO_CARRIED),eco/$(eco)/patch.txt) $(ECO_SOURCE)/patch.txt
ECO_SOURCE_PATCH := $(foreach eco,$(ECO_CARRIED),$(wildcard eco/$(eco)/source.patch)) $(wildcard $(ECO_SOURCE)/source.patch)
ECO_SOURCE_PATCH := $(strip $(ECO_SOURCE_PATCH))
ECO_RTL_REVISION ?=

# The reference whose sources the fix patches: the work tree, or a derivative's patched copy with its stamp.
ECO_REFERENCE ?=
ECO_REFERENCE_STAMP ?=

# A speed grade's fix keeps the grade's clock in its design description.
ECO_DESIGN_PERIOD ?=
ECO_BASE_DIR ?= $(BUILD)/flow
ECO_BASE := $(ECO_BASE_DIR)/14_final
ECO_DIR ?= $(BUILD)/eco/$(ECO)
ECO_THREADS := 4

# The base layout is hashed into the stamps but is no prerequisite, so that make never rebuilds the flow
# under an ECO. A missing base file stops the stamp.
# $(call eco_stamp,TOOL_VERSION,FILES)
define eco_stamp
@mkdir -p $(@D)
@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^) $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each step writes its start to STEP.start and its wall time in seconds to STEP.seconds.
# $(call eco_time,STEP)
eco_time = echo "$(1) $$(( $$(date +%s) - $$(cat $(ECO_DIR)/$(1).start) ))" > $(ECO_DIR)/$(1).seconds

ECO_STEPS := apply equivalence route splice final shift gds


ifeq ($(ECO),)
eco eco-endpoints eco-source eco-synth-equiv eco-synth-equiv-selftest eco-equiv eco-checks eco-unit eco-selftest:
	@echo "$@ needs ECO=NAME, with the patch in eco/NAME/patch.txt"; exit 1
else

# Every router session of the ECO writes into the ECO's folder with 4 threads, whatever the command line says.
ECO_APPLY_OUTPUTS := $(addprefix $(ECO_DIR)/,patched.odb patched.def patched.v changed_nets.txt changed_pins.txt \
    dont_touch.txt)
ECO_FINAL_OUTPUTS := $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef final_func.timing.txt)
ECO_ROUTER_TARGETS := $(ECO_APPLY_OUTPUTS) $(ECO_DIR)/routed.def $(ECO_FINAL_OUTPUTS) $(ECO_DIR)/final_shift.timing.txt
$(ECO_ROUTER_TARGETS): override FLOW_RESULTS := $(ECO_DIR)
$(ECO_ROUTER_TARGETS): override FLOW_THREADS := $(ECO_THREADS)
$(ECO_ROUTER_TARGETS): override PNR_THREADS := $(ECO_THREADS)
$(ECO_DIR)/final_shift.timing.txt: override FLOW_SDC = $(SHIFT_SDC)
PNR_CHECKS_eco_final = $(PNR_CHECKS_14_final)
PNR_CHECKS_eco_shift = $(PNR_CHECKS_14_final)

# patch on the base database, the carried patches first
ECO_PATCH := $(ECO_DIR)/patch.txt

$(ECO_DIR)/patches.sha256: $(ECO_PATCHES) FORCE
	$(call eco_stamp,)

$(ECO_PATCH): $(ECO_DIR)/patches.sha256
	cat $(ECO_PATCHES) > $@

$(ECO_DIR)/apply.sha256: $(ECO_PATCH) $(FLOW_COMMON) flow/eco_apply.tcl FORCE
	$(call eco_stamp,$(PNR_VERSION),$(ECO_BASE).odb)

$(ECO_APPLY_OUTPUTS) &: $(ECO_DIR)/apply.sha256
	date +%s > $(ECO_DIR)/apply.start
	ECO_BASE=$(ECO_BASE).odb ECO_PATCH=$(ECO_PATCH) $(call run_pnr_step,flow/eco_apply.tcl,eco_apply)
	$(call eco_time,apply)

# Sources of the fix: the reference's RTL, bench, cases, model and documents from the work tree or a revision,
# with the fix's own patch if it has one. The copy's cases are written again by its own generators, and its
# design description names the copy's files from the project's root, as sign-off reads them.
ECO_SOURCE_DIRS := rtl tb tests model doc design.json scripts/gen_tables.py
ECO_SOURCE_DIR := $(ECO_DIR)/source
ECO_DESIGN := $(if $(ECO_SOURCE_PATCH),$(ECO_DIR)/design.json,design.json)

ifneq ($(ECO_REFERENCE),)
$(ECO_DIR)/source.sha256: $(ECO_SOURCE_PATCH) scripts/eco_design.py FORCE
	@test -s $(ECO_REFERENCE_STAMP) || { echo "$@: no $(ECO_REFERENCE_STAMP), build $(ECO_REFERENCE) first"; exit 1; }
	$(call eco_stamp,,$(ECO_REFERENCE_STAMP))

eco_copy_source = tar -c -C $(ECO_REFERENCE) . | tar -x -C $(ECO_SOURCE_DIR)
else ifeq ($(ECO_RTL_REVISION),)
$(ECO_DIR)/source.sha256: $(shell git ls-files $(ECO_SOURCE_DIRS)) $(ECO_SOURCE_PATCH) \
    scripts/eco_design.py FORCE
	$(call eco_stamp,)

eco_copy_source = tar -c $(ECO_SOURCE_DIRS) | tar -x -C $(ECO_SOURCE_DIR)
else
$(ECO_DIR)/source.sha256: $(ECO_SOURCE_PATCH) scripts/eco_design.py FORCE
	$(call eco_stamp,$(shell git rev-parse $(addprefix $(ECO_RTL_REVISION):,$(ECO_SOURCE_DIRS))))

eco_copy_source = git archive $(ECO_RTL_REVISION) $(ECO_SOURCE_DIRS) | tar -x -C $(ECO_SOURCE_DIR)
endif

$(ECO_SOURCE_DIR)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	$(eco_copy_source)
	for patch in $(abspath $(ECO_SOURCE_PATCH)); do patch -s -d $(ECO_SOURCE_DIR) -p1 -i $$patch; done
	$(if $(ECO_SOURCE_PATCH),cd $(ECO_SOURCE_DIR) && python3 tests/gen_cases.py && python3 tests/gen_defaults.py)
	touch $@

# written only when its text changes, since the proofs that read it are keyed on its date
$(ECO_DIR)/design.json: $(ECO_SOURCE_DIR)/design.json scripts/eco_design.py scripts/grade_design.py
	python3 scripts/eco_design.py $(ECO_SOURCE_DIR) $@.new
	$(if $(ECO_DESIGN_PERIOD),python3 scripts/grade_design.py $@.new $(ECO_DESIGN_PERIOD) $(FUNC_SDC) $@.new)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A fix of the function is proved against a synthesis of its own RTL, and a neutral one against the release's.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(if $(ECO_SOURCE_PATCH),$(ECO_SYNTH_DIR)/$(TOP).v,$(SYNTH_NETLIST))

ECO_SYNTH_STAGES := $(ECO_SYNTH_DIR)/stages

# The synthesis is keyed on the copy's RTL alone, so that a change of its documents or benches does not repeat it
# or the proofs after it.
ifeq ($(ECO_CARRIED),)
$(ECO_SYNTH_DIR)/inputs.sha256: $(SDC_FILES) $(TOOLS_DIR)/synth.tcl FORCE | $(ECO_SOURCE_DIR)/design.json
	$(call eco_stamp,$(SYNTH_VERSION),$$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256 | $(ECO_SOURCE_DIR)/design.json
	rm -rf $(ECO_SYNTH_DIR)/stages && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(TOP),$(FUNC_SDC),$(ECO_SYNTH_DIR),$$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))
	cat $(ECO_SYNTH_DIR)/counts.rpt
else
# A fresh synthesis of sources with a carried fix restructures logic that the layout keeps as its base synthesis
# built it, so far that sign-off's equiv check leaves registers undecided. The fix's netlist is therefore the
# synthesis of its sources without the carried fixes, each carried fix then made in it as the same change that
# the layout takes, and eco-synth-equiv proves that netlist against the copy's RTL with every fix.
ECO_FROZEN_DIR := $(BUILD)/eco/$(ECO)_frozen
ECO_SYNTH_STAGES := $(ECO_FROZEN_DIR)/synth/stages
ECO_NETLIST_SCRIPTS := $(foreach eco,$(ECO_CARRIED),eco/$(eco)/netlist.py)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_NETLIST_SCRIPTS) FORCE
	$(MAKE) --no-print-directory $(ECO_FROZEN_DIR)/synth/$(TOP).v ECO=$(ECO) ECO_CARRIED= ECO_DIR=$(ECO_FROZEN_DIR)
	$(call eco_stamp,,$(ECO_FROZEN_DIR)/synth/$(TOP).v)

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256 | $(ECO_SOURCE_DIR)/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	cp $(ECO_FROZEN_DIR)/synth/$(TOP).v $@.carried
	for script in $(ECO_NETLIST_SCRIPTS); do python3 $$script $@.carried $@.next && mv $@.next $@.carried; done
	mv $@.carried $@
endif

eco-source: $(ECO_DESIGN) $(ECO_SYNTH_NETLIST)

# The synthesis of a fix's RTL is proved equal to that RTL, so that the layout's proof against the synthesis
# reaches the RTL in full, also where sign-off's rtl check rests on random runs.
ECO_SYNTH_EQUIV_DIR := $(ECO_DIR)/synth_equiv

$(ECO_DIR)/synth_equiv.sha256: FORCE | $(ECO_SYNTH_NETLIST) $(ECO_SOURCE_DIR)/design.json
	$(call eco_stamp,,$(ECO_SYNTH_NETLIST) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))

$(ECO_SYNTH_EQUIV_DIR)/passed: $(ECO_DIR)/synth_equiv.sha256 | $(ECO_SOURCE_DIR)/design.json
	rm -rf $(ECO_SYNTH_EQUIV_DIR) && mkdir -p $(ECO_SYNTH_EQUIV_DIR)/ref
	$(call write_reference,$(TOP),$(ECO_SYNTH_EQUIV_DIR)/ref,,$$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))
	($(call prove_equivalence,$(TOP),$(ECO_SYNTH_NETLIST),$(ECO_SYNTH_STAGES),$(ECO_SYNTH_EQUIV_DIR),clk ring_clk,,)) \
	    | tee $(ECO_SYNTH_EQUIV_DIR)/proof.log
	grep -q "Verdict: EQUIVALENT (exit 0)" $(ECO_SYNTH_EQUIV_DIR)/proof.log
	touch $@

eco-synth-equiv: $(ECO_SYNTH_EQUIV_DIR)/passed

# The same proof of the release's own synthesis against the fix's RTL must find the difference.
eco-synth-equiv-selftest: $(ECO_SOURCE_DIR)/design.json $(SYNTH_NETLIST)
	rm -rf $(ECO_SYNTH_EQUIV_DIR)_selftest && mkdir -p $(ECO_SYNTH_EQUIV_DIR)_selftest/ref
	$(call write_reference,$(TOP),$(ECO_SYNTH_EQUIV_DIR)_selftest/ref,,$$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))
	($(call prove_equivalence,$(TOP),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(ECO_SYNTH_EQUIV_DIR)_selftest,clk ring_clk,,)) \
	    > $(ECO_SYNTH_EQUIV_DIR)_selftest/proof.log 2>&1 || true
	if grep -q "Verdict: EQUIVALENT" $(ECO_SYNTH_EQUIV_DIR)_selftest/proof.log; then \
	    echo "eco: the release's synthesis passed as the fix's"; false; fi
	grep -m1 "Verdict" $(ECO_SYNTH_EQUIV_DIR)_selftest/proof.log

# The patched layout is proved before it is routed by sign-off's own equivalence checks, against the netlist of
# the fix's configuration and against the RTL. The equivalence checker gave no answer on final netlists, whose
# gate clones of the clock tree it does not relate to the RTL, so sign-off's checks take its place here.
ECO_CONFIG ?= signoff/$(TOP)_eco_$(ECO).toml
ECO_PROOF_DIR := build/signoff/$(basename $(notdir $(ECO_CONFIG))).patched
ECO_SIGNOFF_VERSION = $(shell signoff --version)

# The proof is keyed on the copy's RTL alone, so that a change of the fix's bench or documents does not repeat it.
# The fix's synthesis is hashed into the stamp, so it is built first.
$(ECO_DIR)/equiv.sha256: $(ECO_DIR)/patched.def $(ECO_SOURCE_DIR)/design.json $(ECO_CONFIG) signoff/hyannis_cup.common.toml \
    FORCE | $(ECO_SYNTH_NETLIST)
	@test -f $(ECO_CONFIG) || { echo "no sign-off configuration $(ECO_CONFIG) for the fix"; exit 1; }
	$(call eco_stamp,$(ECO_SIGNOFF_VERSION),$(ECO_SYNTH_NETLIST) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR)))

# The rtl check may stand open on a row of signoff/pending, as it does for a fix whose registers the check's reader
# cannot pair; the proof of the fix's synthesis against its RTL then stands in, so a fix with a source patch makes
# it first. A function-neutral patch keeps the release's synthesis and has no such proof of its own.
$(ECO_DIR)/equiv/passed: $(ECO_DIR)/equiv.sha256 $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) \
    $(if $(ECO_SOURCE_PATCH),$(ECO_SYNTH_EQUIV_DIR)/passed)
	date +%s > $(ECO_DIR)/equivalence.start
	rm -rf $(ECO_DIR)/equiv && mkdir -p $(ECO_DIR)/equiv
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only equiv,rtl -D layout=patched --out $(ECO_PROOF_DIR) \
	    | tee $(ECO_DIR)/equiv/signoff.log
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    allowed = {"equiv": ("pass",), "rtl": ("pass", "open")}; \
	    bad = [name for name in allowed if checks.get(name, {}).get("status") not in allowed[name]]; \
	    sys.exit("eco: the patched layout fails " + ", ".join(bad) if bad else 0)' $(ECO_PROOF_DIR)/report.json
	cp $(ECO_DIR)/equiv.sha256 $@
	$(call eco_time,equivalence)

# route of the changed nets alone, after the proof
$(ECO_DIR)/route.sha256: $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(FLOW_COMMON) flow/eco_route.tcl FORCE
	$(call eco_stamp,$(PNR_VERSION))

$(ECO_DIR)/routed.def: $(ECO_DIR)/route.sha256 | $(ECO_DIR)/equiv/passed
	date +%s > $(ECO_DIR)/route.start
	$(call run_pnr_step,flow/eco_route.tcl,eco_route)
	$(call eco_time,route)

$(ECO_DIR)/splice.sha256: $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/changed_nets.txt flow/eco_splice.py FORCE
	$(call eco_stamp,,$(ECO_BASE).def)

$(ECO_DIR)/spliced.def: $(ECO_DIR)/splice.sha256
	date +%s > $(ECO_DIR)/splice.start
	python3 flow/eco_splice.py splice $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/changed_nets.txt \
	    $@ $(ECO_BASE).def
	$(call eco_time,splice)

# final layout, extracted and timed at both corners in each mode
$(ECO_DIR)/final.sha256: $(ECO_DIR)/spliced.def $(ECO_DIR)/dont_touch.txt $(FLOW_COMMON) flow/eco_final.tcl \
    flow/corners.tcl FORCE
	$(call eco_stamp,$(PNR_VERSION))

$(ECO_FINAL_OUTPUTS) &: $(ECO_DIR)/final.sha256
	date +%s > $(ECO_DIR)/final.start
	$(call run_pnr_step,flow/eco_final.tcl,eco_final)
	python3 flow/eco_splice.py check $(ECO_BASE).def $(ECO_DIR)/final.def $(ECO_DIR)/changed_nets.txt
	$(call eco_time,final)

$(ECO_DIR)/shift.sha256: $(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(FLOW_COMMON) flow/eco_final.tcl \
    flow/corners.tcl FORCE
	$(call eco_stamp,$(PNR_VERSION))

$(ECO_DIR)/final_shift.timing.txt: $(ECO_DIR)/shift.sha256
	date +%s > $(ECO_DIR)/shift.start
	ECO_MODE=shift $(call run_pnr_step,flow/eco_final.tcl,eco_shift)
	$(call eco_time,shift)

$(ECO_DIR)/timing.txt: $(ECO_DIR)/final_func.timing.txt $(ECO_DIR)/final_shift.timing.txt
	for mode in func shift; do echo "mode $$mode"; cat $(ECO_DIR)/final_$$mode.timing.txt; echo; done > $@

$(ECO_DIR)/gds.sha256: $(ECO_DIR)/final.def flow/merge_gds.py FORCE
	$(call eco_stamp,)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sha256
	date +%s > $(ECO_DIR)/gds.start
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/final.def $@
	$(call eco_time,gds)

$(ECO_DIR)/run_times.txt: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt $(ECO_DIR)/equiv/passed
	for step in $(ECO_STEPS); do cat $(ECO_DIR)/$$step.seconds 2> /dev/null || echo "$$step not-run"; done | \
	    awk '{ total += $$2; printf "%-12s %s\n", $$1, $$2 } END { printf "%-12s %d\n", "total", total }' > $@

eco: $(ECO_DIR)/run_times.txt
	@echo "changed pins:"; cat $(ECO_DIR)/changed_pins.txt
	@echo "changed nets:"; cat $(ECO_DIR)/changed_nets.txt
	@head -3 $(ECO_DIR)/final_func.timing.txt
	@echo "run times:"; cat $(ECO_DIR)/run_times.txt

eco-equiv: $(ECO_DIR)/equiv/passed

# Every own check on the patched layout, with the copy's RTL and benches, and for a fix of the function the
# proof of its synthesis against its RTL and the copy's unit benches. A fix changes no chain, so the chains are
# those of the base.
eco-checks: $(ECO_DIR)/run_times.txt
	status=0; \
	$(if $(ECO_SOURCE_PATCH),$(MAKE) --no-print-directory eco-synth-equiv || status=1;) \
	$(if $(ECO_SOURCE_PATCH),$(MAKE) --no-print-directory eco-unit || status=1;) \
	$(MAKE) --no-print-directory own-checks CHECK_DEF=$(ECO_DIR)/final.def CHECK_SPEF=$(ECO_DIR)/final.spef \
	    SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_BASE_DIR)/scan_chains.txt CHECK_DIR=$(ECO_DIR)/checks \
	    RTL_FILES="$(ECO_RTL_FILES)" SCAN_TB=$(ECO_SOURCE_DIR)/tb/cup_scan_tb.sv \
	    XCHECK_TB=$(ECO_SOURCE_DIR)/tb/cup_xcheck_tb.sv || status=1; \
	exit $$status

# The copy's model self-test, unit benches and four-state check, since its RTL and benches differ from the
# release's
ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_RTL_FILES = $(shell python3 scripts/eco_design.py --files $(ECO_SOURCE_DIR))

eco-unit: $(ECO_SOURCE_DIR)/design.json
	rm -rf $(ECO_UNIT_DIR) && mkdir -p $(ECO_UNIT_DIR)
	python3 -m unittest discover -s $(ECO_SOURCE_DIR)/tests/model
	$(ECO_SOURCE_DIR)/tests/unit/run.sh $(ECO_UNIT_DIR)
	$(ECO_SOURCE_DIR)/tests/unit/datapath/run.sh $(ECO_UNIT_DIR)/datapath
	cd $(ECO_SOURCE_DIR) && verilator --binary --timing -j 4 --top-module cup_sram_tb -Mdir $(abspath $(ECO_UNIT_DIR))/sram \
	    tb/cup_sram_tb.sv rtl/cup_sram_256x256.sv rtl/cup_sram_256x32.sv rtl/models/fakeram7_256x256.sv \
	    rtl/models/fakeram7_256x32.sv
	$(ECO_UNIT_DIR)/sram/Vcup_sram_tb
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_TB=$(ECO_SOURCE_DIR)/tb/cup_xcheck_tb.sv \
	    CHECK_DIR=$(ECO_UNIT_DIR)

# Slack at every endpoint that the fix reaches and through every pin it connects, on the patched layout and on
# the base at the same points, at both corners in the functional mode.
ECO_ENDPOINT_DIR := $(ECO_DIR)/endpoints

# $(call eco_endpoints,DEF,SPEF,CORNER,OUT,POINTS)
eco_endpoints = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_TREE=1 CHECK_MODE=func CHECK_CORNER=$(3) CHECK_THREADS=2 \
    CHECK_REPORT=$(4).txt ECO_CHANGED_PINS=$(ECO_DIR)/changed_pins.txt ECO_ENDPOINTS=$(5) \
    openroad -exit -no_splash -threads 2 scripts/eco_endpoints.tcl > $(4).log 2>&1 || { tail -5 $(4).log; false; }

eco-endpoints: $(ECO_DIR)/run_times.txt scripts/eco_endpoints.tcl scripts/eco_endpoint_table.py
	rm -rf $(ECO_ENDPOINT_DIR) && mkdir -p $(ECO_ENDPOINT_DIR)
	$(call eco_endpoints,$(ECO_DIR)/final.def,$(ECO_DIR)/final.spef,SS,$(ECO_ENDPOINT_DIR)/after_SS,) & slow=$$!; \
	$(call eco_endpoints,$(ECO_DIR)/final.def,$(ECO_DIR)/final.spef,FF,$(ECO_ENDPOINT_DIR)/after_FF,) & fast=$$!; \
	wait $$slow && wait $$fast
	awk '{ print $$1 }' $(ECO_ENDPOINT_DIR)/after_SS.txt > $(ECO_ENDPOINT_DIR)/points.txt
	$(call eco_endpoints,$(ECO_BASE).def,$(ECO_BASE).spef,SS,$(ECO_ENDPOINT_DIR)/before_SS,$(ECO_ENDPOINT_DIR)/points.txt) & slow=$$!; \
	$(call eco_endpoints,$(ECO_BASE).def,$(ECO_BASE).spef,FF,$(ECO_ENDPOINT_DIR)/before_FF,$(ECO_ENDPOINT_DIR)/points.txt) & fast=$$!; \
	wait $$slow && wait $$fast
	python3 scripts/eco_endpoint_table.py $(ECO_ENDPOINT_DIR) | tee $(ECO_ENDPOINT_DIR)/table.txt

# Each check of the stage runs once on a faulty input and must fail there with the expected message. The
# faulty patches name only an SRAM's pins, which every release holds.
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest
ECO_SRAM := u_linebuf.u_bank[0].u_wide.u_ram
eco-selftest: override FLOW_RESULTS := $(ECO_SELFTEST_DIR)
eco-selftest: override FLOW_THREADS := $(ECO_THREADS)
eco-selftest: override PNR_THREADS := $(ECO_THREADS)

# $(call eco_bad_patch,NAME,PATCH,EXPECTED)
define eco_bad_patch
printf '%s\n' $(2) > $(ECO_SELFTEST_DIR)/$(1).txt
if ECO_BASE=$(ECO_BASE).odb ECO_PATCH=$(ECO_SELFTEST_DIR)/$(1).txt \
    $(call run_pnr_step,flow/eco_apply.tcl,$(1)) > /dev/null 2>&1; then echo "eco: patch $(1) passed"; false; fi
grep -m1 '$(3)' $(ECO_SELFTEST_DIR)/$(1).log
endef

# The selftest reads the ECO's final layout and builds nothing, so that no stage runs with its settings.
eco-selftest:
	@test -f $(ECO_DIR)/final.def || { echo "eco-selftest needs the layout of make eco ECO=$(ECO)"; exit 1; }
	rm -rf $(ECO_SELFTEST_DIR) && mkdir -p $(ECO_SELFTEST_DIR)
	$(call eco_bad_patch,supply,'connect $(ECO_SRAM) ce_in VSS',is a supply or special net)
	$(call eco_bad_patch,floating,'disconnect $(ECO_SRAM) ce_in',left on no net)
	$(call eco_bad_patch,drivers,'connect $(ECO_SRAM) rd_out[0] @$(ECO_SRAM)/rd_out[1]',has 2 drivers)
	$(call eco_bad_patch,undriven,'connect $(ECO_SRAM) ce_in eco_undriven',net eco_undriven has loads but no driver)
	$(call eco_bad_patch,unknown,'connect u_no_such_cell A @$(ECO_SRAM)/ce_in',no instance u_no_such_cell)
	sed '0,/^    - .* PLACED ( /s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' $(ECO_DIR)/final.def > $(ECO_SELFTEST_DIR)/moved_cell.def
	if python3 flow/eco_splice.py check $(ECO_BASE).def $(ECO_SELFTEST_DIR)/moved_cell.def $(ECO_DIR)/changed_nets.txt \
	    > $(ECO_SELFTEST_DIR)/moved_cell.log 2>&1; then echo "eco: the guard passed a moved cell"; false; fi
	grep -m1 'FAIL .*sections before NETS differ' $(ECO_SELFTEST_DIR)/moved_cell.log
	sed '0,/^      NEW M3 ( /s/NEW M3 ( /NEW M4 ( /' $(ECO_DIR)/final.def > $(ECO_SELFTEST_DIR)/moved_wire.def
	if python3 flow/eco_splice.py check $(ECO_BASE).def $(ECO_SELFTEST_DIR)/moved_wire.def $(ECO_DIR)/changed_nets.txt \
	    > $(ECO_SELFTEST_DIR)/moved_wire.log 2>&1; then echo "eco: the guard passed a moved wire"; false; fi
	grep -m1 'FAIL .*net .* differs' $(ECO_SELFTEST_DIR)/moved_wire.log
	# The route runs on the fix's patched DEF and passes the router's own report first, so the message must name
	# the report with a violation that the selftest wrote.
	ln -s $(abspath $(ECO_DIR))/patched.def $(abspath $(ECO_DIR))/changed_nets.txt $(ECO_SELFTEST_DIR)/
	printf '%s\n' 'violation type: Short' '  srcs: net:eco_selftest_a net:eco_selftest_b' \
	    '  bbox = ( 1.000, 1.000 ) - ( 1.018, 1.018 ) on Layer M2' > $(ECO_SELFTEST_DIR)/dirty_drc.rpt
	if ECO_ROUTE_DRC=$(ECO_SELFTEST_DIR)/dirty_drc.rpt $(call run_pnr_step,flow/eco_route.tcl,dirty_route) \
	    > /dev/null 2>&1; then echo "eco: the route check passed a report with violations"; false; fi
	grep -m1 'the route leaves violations, see .*/dirty_drc.rpt' $(ECO_SELFTEST_DIR)/dirty_route.log
	# A pin of the first changed net is walled in by VSS, so the route itself must leave a violation on that net
	# in the router's own report.
	rm $(ECO_SELFTEST_DIR)/patched.def
	python3 scripts/eco_blocked_pin.py $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_SELFTEST_DIR)/patched.def \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef)
	if $(call run_pnr_step,flow/eco_route.tcl,blocked_route) > /dev/null 2>&1; then \
	    echo "eco: the route check passed a walled-in pin"; false; fi
	grep -m1 'the route leaves violations, see .*/route_drc.rpt' $(ECO_SELFTEST_DIR)/blocked_route.log
	grep -m1 -B1 -A1 -wF "net:$$(head -1 $(ECO_DIR)/changed_nets.txt)" $(ECO_SELFTEST_DIR)/route_drc.rpt
	@echo "eco-selftest: every check failed on its faulty input"

endif
include eco/views.mk

# The ring bench of the mend's copy must fail on the commit rule of the frozen RTL, at the edge after the
# acknowledge falls and with the commit held high.
.PHONY: ring-commit-selftest
RING_COMMIT_SOURCE := $(BUILD)/eco/ring_commit/source
RING_COMMIT_SELFTEST_DIR := $(BUILD)/eco/ring_commit_selftest

ring-commit-selftest:
	$(MAKE) --no-print-directory $(RING_COMMIT_SOURCE)/design.json ECO=ring_commit
	rm -rf $(RING_COMMIT_SELFTEST_DIR) && mkdir -p $(RING_COMMIT_SELFTEST_DIR)/source
	tar -c -C $(RING_COMMIT_SOURCE) . | tar -x -C $(RING_COMMIT_SELFTEST_DIR)/source
	cp rtl/cup_ring.sv $(RING_COMMIT_SELFTEST_DIR)/source/rtl/cup_ring.sv
	if $(RING_COMMIT_SELFTEST_DIR)/source/tests/unit/run.sh $(RING_COMMIT_SELFTEST_DIR)/unit ring \
	    > $(RING_COMMIT_SELFTEST_DIR)/run.log 2>&1; then echo "ring-commit-selftest: the ring bench passed the frozen commit rule"; false; fi
	grep -m1 "commit at edge [0-9]* of a handshake's end ignored while ring_pending reads high" $(RING_COMMIT_SELFTEST_DIR)/unit/ring.log
	grep -m1 "held commit taken first at edge [0-9]*, where ring_pending reads low" $(RING_COMMIT_SELFTEST_DIR)/unit/ring.log
	@echo "ring-commit-selftest: the ring bench fails on the frozen commit rule"

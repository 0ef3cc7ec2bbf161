# metal-only ECO on the final layout
.PHONY: eco eco-equiv eco-checks eco-selftest

ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_PATCH := $(ECO_SOURCE)/patch.txt
ECO_RTL_PATCH := $(wildcard $(ECO_SOURCE)/rtl.patch)
ECO_RTL_REVISION ?=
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
eco eco-equiv eco-checks eco-selftest:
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

# patch on the base database
$(ECO_DIR)/apply.sha256: $(ECO_PATCH) $(FLOW_COMMON) flow/eco_apply.tcl FORCE
	$(call eco_stamp,$(PNR_VERSION),$(ECO_BASE).odb)

$(ECO_APPLY_OUTPUTS) &: $(ECO_DIR)/apply.sha256
	date +%s > $(ECO_DIR)/apply.start
	ECO_BASE=$(ECO_BASE).odb ECO_PATCH=$(ECO_PATCH) $(call run_pnr_step,flow/eco_apply.tcl,eco_apply)
	$(call eco_time,apply)

# RTL of the work tree or of a revision, with the fix's own patch if it has one
ifeq ($(ECO_RTL_REVISION),)
$(ECO_DIR)/rtl.sha256: design.json $(RTL_FILES) $(ECO_RTL_PATCH) FORCE
	$(call eco_stamp,)

eco_copy_rtl = cp -r rtl design.json $(ECO_DIR)/source/
else
$(ECO_DIR)/rtl.sha256: $(ECO_RTL_PATCH) eco/eco.mk FORCE
	$(call eco_stamp,$(shell git rev-parse $(ECO_RTL_REVISION):rtl $(ECO_RTL_REVISION):design.json))

eco_copy_rtl = git archive $(ECO_RTL_REVISION) rtl design.json | tar -x -C $(ECO_DIR)/source
endif

$(ECO_DIR)/source/design.json: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/source && mkdir -p $(ECO_DIR)/source
	$(eco_copy_rtl)
	$(if $(ECO_RTL_PATCH),patch -d $(ECO_DIR)/source -p1 -i $(abspath $(ECO_RTL_PATCH)))

# The patched layout is proved before it is routed by sign-off's own equivalence checks, against the netlist of
# the fix's configuration and against the RTL. The equivalence checker gave no answer on final netlists, whose
# gate clones of the clock tree it does not relate to the RTL, so sign-off's checks take its place here.
ECO_CONFIG := signoff/$(TOP)_eco_$(ECO).toml
ECO_PROOF_DIR := build/signoff/$(TOP)_eco_$(ECO).patched
ECO_SIGNOFF_VERSION = $(shell signoff --version)

$(ECO_DIR)/equiv.sha256: $(ECO_DIR)/patched.def $(ECO_DIR)/rtl.sha256 $(ECO_CONFIG) signoff/$(TOP).common.toml FORCE
	@test -f $(ECO_CONFIG) || { echo "no sign-off configuration $(ECO_CONFIG) for the fix"; exit 1; }
	$(call eco_stamp,$(ECO_SIGNOFF_VERSION),$(SYNTH_NETLIST))

$(ECO_DIR)/equiv/passed: $(ECO_DIR)/equiv.sha256 $(ECO_DIR)/source/design.json
	date +%s > $(ECO_DIR)/equivalence.start
	rm -rf $(ECO_DIR)/equiv && mkdir -p $(ECO_DIR)/equiv
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only equiv,rtl -D layout=patched --out $(ECO_PROOF_DIR) \
	    | tee $(ECO_DIR)/equiv/signoff.log
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    bad = [name for name in ("equiv", "rtl") if checks.get(name, {}).get("status") != "pass"]; \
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

$(ECO_DIR)/run_times.txt: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt
	for step in $(ECO_STEPS); do cat $(ECO_DIR)/$$step.seconds 2> /dev/null || echo "$$step not-run"; done | \
	    awk '{ total += $$2; printf "%-12s %s\n", $$1, $$2 } END { printf "%-12s %d\n", "total", total }' > $@

eco: $(ECO_DIR)/run_times.txt
	@echo "changed pins:"; cat $(ECO_DIR)/changed_pins.txt
	@echo "changed nets:"; cat $(ECO_DIR)/changed_nets.txt
	@head -3 $(ECO_DIR)/final_func.timing.txt
	@echo "run times:"; cat $(ECO_DIR)/run_times.txt

eco-equiv: $(ECO_DIR)/equiv/passed

# The own clock check and the scan-shift simulation on the patched layout. A fix changes no chain, so the chains
# are those of the base.
eco-checks: $(ECO_DIR)/run_times.txt
	status=0; \
	$(MAKE) --no-print-directory clock-check CHECK_DEF=$(ECO_DIR)/final.def CHECK_SPEF=$(ECO_DIR)/final.spef \
	    CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_BASE_DIR)/scan_chains.txt \
	    CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status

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
	@echo "eco-selftest: every check failed on its faulty input"

endif

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_THREADS := 8
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 1200

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) --version)

# slow corner views
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavor,LVT SLVT RVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# cells without a function, left out of the proof
EQUIV_IGNORED_CELLS := TAPCELL* FILLER* DECAP*

# $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES)
synthesize = $(SYNTH) --run-record $(3)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(3)/synth.log

# end-of-run checks by stage; pulse width behind the clock gates is judged only once the tree exists,
# and the swapped scan flops are timed again only after placement
PNR_CHECKS := clocked
PNR_CHECKS_9_placed := placement power_grid clocked timed setup
PNR_CHECKS_10_clock_tree := placement power_grid clocked timed setup hold limits
PNR_CHECKS_11_global_route := placement power_grid clocked timed setup hold limits
# Detailed routing and fill time the design on no wires, where hold reads up to 11 ps short, so slack and
# limits are judged on global-route estimates before them and on extracted wires after. The kit has no
# antenna rules.
PNR_CHECKS_12_detailed_route := placement power_grid routed route_violations clocked timed
PNR_CHECKS_13_fill := placement power_grid routed route_violations clocked timed
PNR_CHECKS_14_final := placement power_grid routed route_violations clocked timed setup hold limits

# $(call run_pnr_step,SCRIPT,STAGE)
run_pnr_step = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(or $(PNR_CHECKS_$(2)),$(PNR_CHECKS))" \
    $(PNR) -exit -no_splash -threads $(PNR_THREADS) --run-record $(FLOW_RESULTS)/$(2).run.json \
    -log $(FLOW_RESULTS)/$(2).log $(TOOLS_DIR)/pnr_stage.tcl

# $(call write_reference,TOP,OUT_DIR,REMOVED_PORTS,RTL_FILES)
write_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
    $(addprefix --remove-port ,$(3)) --findings $(2)/findings.txt -o $(2)/ref.v $(4)

# $(call prove_equivalence,TOP,NETLIST,STAGES,OUT_DIR,CLOCKS,HELD,REMOVED_PORTS)
# eqcheck refuses a path through a link, and the build folder is one, so it runs in the resolved folder.
prove_equivalence = tclsh $(TOOLS_DIR)/equiv_job.tcl -top $(1) -netlist $(2) -stages $(3) -out $(4) \
    $(addprefix -clock ,$(5)) $(addprefix -hold ,$(6)) $(addprefix -remove ,$(7)) \
    $(foreach cell,$(EQUIV_IGNORED_CELLS),-ignore '$(cell)') $(addprefix -lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
    -budget $(EQUIV_BUDGET_S) -threads $(EQUIV_THREADS) \
    && cd $$(realpath $(4)) && $(EQUIV) --config job.yaml

tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

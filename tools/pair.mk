# commands of the cup_pair trial, included by integration/pair.mk
PAIR_THREADS := 4

# $(call pair_synthesize,TOP,SDC,OUT_DIR,BLOCK_LIB,RTL_FILES)
pair_synthesize = $(SYNTH) --run-record $(3)/run.json $(TOOLS_DIR)/pair_synth.tcl $(1) $(2) $(3) $(4) $(5) 2>&1 | tee $(3)/synth.log

# end-of-run checks by stage, as for the block
PAIR_CHECKS := clocked
PAIR_CHECKS_8_placed := placement power_grid clocked timed setup
PAIR_CHECKS_9_clock_tree := placement power_grid clocked timed setup hold limits
PAIR_CHECKS_10_global_route := placement power_grid clocked timed setup hold limits
PAIR_CHECKS_11_detailed_route := placement power_grid routed route_violations clocked timed
PAIR_CHECKS_12_fill := placement power_grid routed route_violations clocked timed
PAIR_CHECKS_13_final := placement power_grid routed route_violations clocked timed setup hold limits

# $(call run_pair_step,SCRIPT,STAGE)
run_pair_step = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(or $(PAIR_CHECKS_$(2)),$(PAIR_CHECKS))" \
    FLOW_RESULTS=$(PAIR_FLOW) FLOW_NETLIST=$(PAIR_NETLIST) FLOW_SDC=$(PAIR_FUNC_SDC) FLOW_THREADS=$(PAIR_THREADS) \
    FLOW_BLOCK_VIEWS=$(PAIR_VIEWS) FLOW_BLOCK_LEF=$(PAIR_BLOCK_LEF) \
    $(PNR) -exit -no_splash -threads $(PAIR_THREADS) --run-record $(PAIR_FLOW)/$(2).run.json \
    -log $(PAIR_FLOW)/$(2).log $(TOOLS_DIR)/pair_stage.tcl

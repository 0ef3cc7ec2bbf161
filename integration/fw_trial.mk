# integration trial cup_fw_trial, one copy of the full-width derivative, built by the rules of integration/pair.mk
.PHONY: fw-trial-design fw-trial-synth fw-trial-place fw-trial-final fw-trial-early fw-trial-bumps fw-trial-flat \
    fw-trial-flat-selftest fw-trial-signoff fw-trial-clean

FW_TRIAL := cup_fw_trial
FW_TRIAL_BUILD := build/fw_trial
FW_TRIAL_CONFIG := signoff/cup_fw_trial.toml
FW_TRIAL_DESIGN := $(FW_TRIAL_BUILD)/design.json
FW_TRIAL_SDC_DIR := integration/fw_trial/constraints

# The derivative's views are read where they lie and never built from here, as cup_pair reads the block's.
# LEF and Liberty are the committed ones once the repository holds them, and sign-off is told where they are.
# The copy is the derivative with the ring's mend, whose description is that of the fix's patched copy.
FW_TRIAL_BLOCK := hyannis_cup_fw
FW_TRIAL_RELEASE := build/$(FW_TRIAL_BLOCK)/eco/ring_commit
FW_TRIAL_BLOCK_DESIGN ?= $(FW_TRIAL_RELEASE)/design.json
FW_TRIAL_VIEWS ?= $(if $(wildcard eco/ring_commit/views_fw/$(FW_TRIAL_BLOCK).lef),eco/ring_commit/views_fw,$(FW_TRIAL_RELEASE)/views)
FW_TRIAL_BLOCK_BUILD ?= $(FW_TRIAL_RELEASE)/views
FW_TRIAL_BLOCK_CONFIG ?= signoff/$(FW_TRIAL_BLOCK)_eco_ring_commit.toml
FW_TRIAL_SIGNOFF_VARS := $(if $(filter eco/ring_commit/views_fw,$(FW_TRIAL_VIEWS)),,-D fw_views=$(FW_TRIAL_VIEWS)) \
    $(if $(filter $(FW_TRIAL_RELEASE)/views,$(FW_TRIAL_BLOCK_BUILD)),,-D fw_build=$(FW_TRIAL_BLOCK_BUILD))

fw_trial_make = $(MAKE) --no-print-directory PAIR=$(FW_TRIAL) PAIR_BUILD=$(FW_TRIAL_BUILD) PAIR_CONFIG=$(FW_TRIAL_CONFIG) \
    PAIR_DESIGN=$(FW_TRIAL_DESIGN) PAIR_SDC_FILES="$(wildcard $(FW_TRIAL_SDC_DIR)/*.sdc)" \
    PAIR_FUNC_SDC=$(FW_TRIAL_SDC_DIR)/func.sdc PAIR_SHIFT_SDC=$(FW_TRIAL_SDC_DIR)/shift.sdc \
    PAIR_BLOCK=$(FW_TRIAL_BLOCK) PAIR_COPIES=u_cup PAIR_FLAT_COPIES="u_cup u_input u_output" \
    PAIR_VIEWS=$(FW_TRIAL_VIEWS) PAIR_BLOCK_BUILD=$(FW_TRIAL_BLOCK_BUILD) \
    FLOW_TRIAL_SETTINGS=integration/fw_trial/settings.tcl PAIR_SIGNOFF_VARS="$(strip $(FW_TRIAL_SIGNOFF_VARS))"

# The trial's description and bench are written from the derivative's. Its files are hashed into the stamp
# but are no prerequisites, so that make never reaches for the derivative's own rules.
FW_TRIAL_BLOCK_FILES = $(FW_TRIAL_BLOCK_DESIGN) \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FW_TRIAL_BLOCK_DESIGN)"))["bench"]["files"]))' 2> /dev/null)

$(FW_TRIAL_BUILD)/design.sha256: integration/fw_trial/design.json integration/scripts/trial_design.py $(FW_DESIGN) FORCE
	$(fw_flow_make) $(FW_TRIAL_BLOCK_DESIGN) $(FW_ECO_ARGS)
	@test -s $(FW_TRIAL_BLOCK_DESIGN) || { echo "$@: no $(FW_TRIAL_BLOCK_DESIGN)"; exit 1; }
	$(call pair_stamp,,$(FW_TRIAL_BLOCK_FILES))

$(FW_TRIAL_DESIGN): $(FW_TRIAL_BUILD)/design.sha256
	python3 integration/scripts/trial_design.py integration/fw_trial/design.json $(FW_TRIAL_BLOCK_DESIGN) $(FW_TRIAL_BUILD)

fw-trial-design: $(FW_TRIAL_DESIGN)

fw-trial-synth: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-synth

fw-trial-place: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-place

fw-trial-final: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-final

# constraints and taps of the placed trial, and its bumps against the derivative's own
fw-trial-early: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-early
	$(MAKE) --no-print-directory fw-trial-bumps

# The trial's bumps continue the derivative's own pattern over the trial's grid. The lists are printed for the
# configuration, and the run fails unless the configuration gives the same.
FW_TRIAL_PLACE_DEF := $(FW_TRIAL_BUILD)/flow/8_placed.def

fw-trial-bumps:
	@test -s $(FW_TRIAL_PLACE_DEF) || { echo "$@: no $(FW_TRIAL_PLACE_DEF), make fw-trial-place first"; exit 1; }
	python3 integration/scripts/trial_bumps.py $(FW_TRIAL_PLACE_DEF) $(FW_TRIAL_BLOCK) $(FW_TRIAL_BLOCK_CONFIG) \
	    > $(FW_TRIAL_BUILD)/bumps.toml
	cat $(FW_TRIAL_BUILD)/bumps.toml
	python3 integration/scripts/trial_bumps.py $(FW_TRIAL_PLACE_DEF) $(FW_TRIAL_BLOCK) $(FW_TRIAL_BLOCK_CONFIG) \
	    --check $(FW_TRIAL_CONFIG)

fw-trial-flat: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-flat

fw-trial-flat-selftest: $(FW_TRIAL_DESIGN)
	$(fw_trial_make) pair-flat-selftest

# The trial's sign-off reads the derivative's block run, so that run comes first.
fw-trial-signoff: $(FW_TRIAL_DESIGN)
	signoff run $(FW_TRIAL_CONFIG) -j $(SIGNOFF_CORES) $(FW_TRIAL_SIGNOFF_VARS) $(SIGNOFF_FLAGS)

fw-trial-clean:
	rm -rf $(FW_TRIAL_BUILD) build/signoff/$(FW_TRIAL).early

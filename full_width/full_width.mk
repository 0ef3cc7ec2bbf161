# Release 1.5, the full-width derivative: release 1.3's patched sources with the derivative's two patches,
# synthesized and laid out in a folder of its own by the block's rules.
FW := $(TOP)_fw
FW_BUILD := build/$(FW)
FW_SOURCE := $(FW_BUILD)/source
FW_DESIGN := $(FW_BUILD)/design.json
FW_PATCHES := full_width/rtl.patch full_width/bench.patch
FW_BASE_SOURCE := $(BUILD)/eco/video_range/source

.PHONY: fw-source fw-synth

# The copy of release 1.3's sources is made by the ECO's own rule, and its stamp keys this one.
$(FW_BUILD)/source.sha256: $(FW_PATCHES) scripts/eco_design.py FORCE
	$(MAKE) --no-print-directory $(FW_BASE_SOURCE)/design.json ECO=video_range
	$(call eco_stamp,,$(BUILD)/eco/video_range/source.sha256)

$(FW_SOURCE)/design.json: $(FW_BUILD)/source.sha256
	rm -rf $(FW_SOURCE) && mkdir -p $(FW_SOURCE)
	tar -c -C $(FW_BASE_SOURCE) . | tar -x -C $(FW_SOURCE)
	for patch in $(FW_PATCHES); do \
	    if test -s $$patch; then patch -s -d $(FW_SOURCE) -p1 -i $(abspath $$patch); fi; \
	done
	cd $(FW_SOURCE) && python3 tests/gen_cases.py && python3 tests/gen_defaults.py
	touch $@

$(FW_DESIGN): $(FW_SOURCE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(FW_SOURCE) $@

fw-source: $(FW_DESIGN)

fw_files = $(shell python3 scripts/eco_design.py --files $(FW_SOURCE))
fw_make = $(MAKE) --no-print-directory BUILD=$(FW_BUILD) TOP=$(FW) RTL_FILES="$(fw_files)"

fw-synth: $(FW_DESIGN)
	$(fw_make) synth

# layout, with the derivative's settings after the block's
FW_SETTINGS := flow/full_width.tcl
fw_flow_make = $(fw_make) FLOW_EXTRA_SETTINGS=$(FW_SETTINGS)

.PHONY: fw-floorplan fw-place fw-cts fw-route fw fw-views fw-floorplan-check

fw-floorplan: $(FW_DESIGN)
	$(fw_flow_make) floorplan

fw-place: $(FW_DESIGN)
	$(fw_flow_make) place

fw-cts: $(FW_DESIGN)
	$(fw_flow_make) cts

fw-route: $(FW_DESIGN)
	$(fw_flow_make) route

fw: $(FW_DESIGN)
	$(fw_flow_make) final

fw-views: $(FW_DESIGN)
	$(fw_flow_make) views

fw-floorplan-check: $(FW_DESIGN)
	$(fw_flow_make) floorplan-check

.PHONY: fw-path-classes fw-clock-report fw-sram-hold fw-own-checks fw-early

fw-path-classes: $(FW_DESIGN)
	$(fw_flow_make) path-classes PATH_CLASS_STAGE=$(PATH_CLASS_STAGE)

fw-clock-report: $(FW_DESIGN)
	$(fw_flow_make) clock-report $(if $(FW_CHECK_STAGE),CHECK_DEF=$(FW_BUILD)/flow/$(FW_CHECK_STAGE).def CHECK_SPEF=)

fw-sram-hold: $(FW_DESIGN)
	$(fw_flow_make) sram-hold SRAM_HOLD_STAGE=$(SRAM_HOLD_STAGE)

# The copy's own scan and four-state benches name the derivative's top.
fw-own-checks: $(FW_DESIGN)
	$(fw_flow_make) own-checks SCAN_TB=$(FW_SOURCE)/tb/cup_scan_tb.sv XCHECK_TB=$(FW_SOURCE)/tb/cup_xcheck_tb.sv

fw-early: $(FW_DESIGN)
	$(fw_flow_make) early CONFIG=signoff/$(FW).toml

.PHONY: fw-equiv fw-synth-equiv

# equivalence of the derivative's placed netlist, and of its synthesis, with its patched RTL
fw-equiv: $(FW_DESIGN)
	$(fw_flow_make) equiv

fw-synth-equiv: $(FW_DESIGN)
	$(fw_flow_make) synth-equiv

.PHONY: fw-bench fw-views-commit fw-ci

FW_CONFIG := signoff/$(FW).toml

fw-bench: $(FW_DESIGN)
	signoff run $(FW_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/$(FW).bench

# The LEF and Liberty views are committed, and sign-off holds them to the ones built again.
fw-views-commit: fw-views
	mkdir -p views/$(FW)
	cp $(addprefix $(FW_BUILD)/flow/views/,$(FW).lef $(FW)_slow.lib $(FW)_typical.lib $(FW)_fast.lib) views/$(FW)/

# the derivative in CI: its bench, coverage and mutants, its flow through placement with the floorplan check,
# the proof of its placed netlist against its patched RTL, and sign-off's early check on it
fw-ci: fw-bench fw-place fw-floorplan-check fw-equiv fw-early

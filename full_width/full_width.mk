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

fw-own-checks: $(FW_DESIGN)
	$(fw_flow_make) own-checks

fw-early: $(FW_DESIGN)
	$(fw_flow_make) early CONFIG=signoff/$(FW).toml

# Slice implementation flow

BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
SLICE_DIR ?= $(BUILD)/crf_slice
SLICE_RTL_FILES ?=
OPENROAD ?= openroad -no_init -no_splash -exit
SLICE_ENV = FLOW_LEVEL=crf_slice FLOW_BUILD=$(SLICE_DIR) TECH_DIR=$(TECH_DIR) RTL_FILES="$(SLICE_RTL_FILES)"
SLICE_SETTINGS = flow/crf_slice/config.tcl flow/scripts/load.tcl flow/scripts/checks.tcl $(TECH_DIR)/tech.tcl

.PHONY: tech slice-synth slice-floorplan slice-global-place slice-place slice-image slice-check

tech: $(TECH_DIR)/tech.tcl
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/pdn.odb
slice-global-place: $(SLICE_DIR)/global_place.odb
slice-place: $(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.png
slice-image: $(SLICE_DIR)/placed.png
slice-check: $(SLICE_DIR)/placed.odb
	$(SLICE_ENV) $(OPENROAD) tests/floorplan_check.tcl 2>&1 | tee $(SLICE_DIR)/logs/floorplan_check.log

# Technology set-up from the installed kit
$(TECH_DIR)/tech.tcl: $(wildcard flow/tech/*.tcl)
	mkdir -p $(TECH_DIR)
	TECH_DIR=$(TECH_DIR) $(OPENROAD) flow/tech/make_tech.tcl > $(TECH_DIR)/make_tech.log 2>&1 || (tail -5 $(TECH_DIR)/make_tech.log; exit 1)
	tail -12 $(TECH_DIR)/make_tech.log

# Synthesis
$(SLICE_DIR)/synth.v: $(TECH_DIR)/tech.tcl flow/scripts/synth.tcl flow/crf_slice/config.tcl designs/crf_slice.json $(wildcard rtl/lib/*.sv rtl/slice/*.sv) $(SLICE_RTL_FILES)
	mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) yosys -c flow/scripts/synth.tcl > $(SLICE_DIR)/logs/synth.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt

# Floorplan and power grid
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/synth.v flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/crf_slice/floorplan.tcl flow/crf_slice/pins.tcl constraints/crf_slice/func.sdc $(SLICE_SETTINGS)
	$(SLICE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl > $(SLICE_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/floorplan.log; exit 1)
	grep -E "^Outline|^Scan|^Check" $(SLICE_DIR)/logs/floorplan.log

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/floorplan.odb flow/scripts/pdn.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/pdn.tcl > $(SLICE_DIR)/logs/pdn.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/pdn.log; exit 1)
	grep -E "^Check" $(SLICE_DIR)/logs/pdn.log

# Placement, scan stitching, repair and legalization
$(SLICE_DIR)/global_place.odb: $(SLICE_DIR)/pdn.odb flow/scripts/global_place.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/global_place.tcl > $(SLICE_DIR)/logs/global_place.log 2>&1 || (tail -30 $(SLICE_DIR)/logs/global_place.log; exit 1)
	grep -E "^Check|^global_place:" $(SLICE_DIR)/logs/global_place.log

$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/global_place.odb flow/scripts/scan_stitch.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/scan_stitch.tcl > $(SLICE_DIR)/logs/scan_stitch.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/scan_stitch.log; exit 1)
	grep -E "^Scan" $(SLICE_DIR)/logs/scan_stitch.log

$(SLICE_DIR)/repair.odb: $(SLICE_DIR)/scan.odb flow/scripts/repair.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/repair.tcl > $(SLICE_DIR)/logs/repair.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/repair.log; exit 1)
	grep -E "^repair:|^SLVT" $(SLICE_DIR)/logs/repair.log

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/repair.odb flow/scripts/detail_place.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/detail_place.tcl > $(SLICE_DIR)/logs/detail_place.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/detail_place.log; exit 1)
	grep -E "^placed:|^Utilization|^Check" $(SLICE_DIR)/logs/detail_place.log

# Layout picture
$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.odb flow/scripts/image.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/image.tcl > $(SLICE_DIR)/logs/image.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/image.log; exit 1)

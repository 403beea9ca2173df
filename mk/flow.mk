# Implementation flow

BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
SLICE_DIR ?= $(BUILD)/crf_slice
SLICE_RTL_FILES ?=
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_GUI ?= openroad -no_init -no_splash -gui -exit
FLOW_THREADS ?= $(or $(THREADS),8)
SLICE_ENV = FLOW_LEVEL=crf_slice FLOW_BUILD=$(SLICE_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(SLICE_RTL_FILES)"

.PHONY: tech slice-synth slice-floorplan slice-global-place slice-place slice-image slice-check slice-route-estimate

tech: $(TECH_DIR)/tech.tcl
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/pdn.odb
slice-global-place: $(SLICE_DIR)/global_place.odb
slice-place: $(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.png
slice-image: $(SLICE_DIR)/placed.png
slice-check: $(SLICE_DIR)/placed.odb
	$(SLICE_ENV) $(OPENROAD) tests/floorplan_check.tcl 2>&1 | tee $(SLICE_DIR)/logs/floorplan_check.log
slice-route-estimate: $(SLICE_DIR)/global_route.odb

# Technology set-up from the installed kit
$(TECH_DIR)/tech.tcl: $(wildcard flow/tech/*.tcl)
	mkdir -p $(TECH_DIR)
	TECH_DIR=$(TECH_DIR) $(OPENROAD) flow/tech/make_tech.tcl > $(TECH_DIR)/make_tech.log 2>&1 || (tail -5 $(TECH_DIR)/make_tech.log; exit 1)
	tail -12 $(TECH_DIR)/make_tech.log

# Slice synthesis
$(SLICE_DIR)/synth.v: $(TECH_DIR)/tech.tcl flow/scripts/synth.tcl flow/crf_slice/config.tcl designs/crf_slice.json $(wildcard rtl/lib/*.sv rtl/slice/*.sv) $(SLICE_RTL_FILES)
	mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) yosys -c flow/scripts/synth.tcl > $(SLICE_DIR)/logs/synth.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt

# Stages from the floorplan to global route, the same scripts at every level
# Arguments: level, its build folder, and the variable that holds its environment.
define level_stages
$(2)/floorplan.odb: $(2)/synth.v flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/scripts/pins.tcl flow/scripts/load.tcl flow/scripts/checks.tcl \
    flow/$(1)/config.tcl flow/$(1)/outline.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl constraints/$(1)/func.sdc $(TECH_DIR)/tech.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/floorplan.tcl > $(2)/logs/floorplan.log 2>&1 || (tail -20 $(2)/logs/floorplan.log; exit 1)
	grep -E "^Outline|^Scan|^Slice|^Macro|^Check" $(2)/logs/floorplan.log

$(2)/pdn.odb: $(2)/floorplan.odb flow/scripts/pdn.tcl flow/scripts/grid.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/pdn.tcl > $(2)/logs/pdn.log 2>&1 || (tail -20 $(2)/logs/pdn.log; exit 1)
	grep -E "^Check" $(2)/logs/pdn.log

$(2)/global_place.odb: $(2)/pdn.odb flow/scripts/global_place.tcl flow/scripts/pins.tcl flow/$(1)/pins.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/global_place.tcl > $(2)/logs/global_place.log 2>&1 || (tail -30 $(2)/logs/global_place.log; exit 1)
	grep -E "^Check|^Scan enable|^global_place:" $(2)/logs/global_place.log

$(2)/scan.odb: $(2)/global_place.odb flow/scripts/scan_stitch.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/scan_stitch.tcl > $(2)/logs/scan_stitch.log 2>&1 || (tail -20 $(2)/logs/scan_stitch.log; exit 1)
	grep -E "^Scan" $(2)/logs/scan_stitch.log

$(2)/repair.odb: $(2)/scan.odb flow/scripts/repair.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/repair.tcl > $(2)/logs/repair.log 2>&1 || (tail -20 $(2)/logs/repair.log; exit 1)
	grep -E "^repair:|^SLVT" $(2)/logs/repair.log

$(2)/placed.odb: $(2)/repair.odb flow/scripts/detail_place.tcl
	$$($(3)) $$(OPENROAD) flow/scripts/detail_place.tcl > $(2)/logs/detail_place.log 2>&1 || (tail -20 $(2)/logs/detail_place.log; exit 1)
	grep -E "^placed:|^Utilization|^Check" $(2)/logs/detail_place.log

$(2)/placed.png: $(2)/placed.odb flow/scripts/image.tcl flow/scripts/layout_image.py
	$$($(3)) $$(OPENROAD) flow/scripts/image.tcl > $(2)/logs/image.log 2>&1 || (tail -20 $(2)/logs/image.log; exit 1)
	grep -E "^Wrote" $(2)/logs/image.log

# A global route that has not ended in 15 minutes is stopped, and the target fails
$(2)/global_route.odb: $(2)/placed.odb flow/scripts/global_route.tcl
	$$($(3)) QT_QPA_PLATFORM=offscreen timeout 900 $$(OPENROAD_GUI) flow/scripts/global_route.tcl > $(2)/logs/global_route.log 2>&1 || (tail -20 $(2)/logs/global_route.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(2)/logs/global_route.log
	grep -E "^global_route:|^Wrote" $(2)/logs/global_route.log
endef

$(eval $(call level_stages,crf_slice,$(SLICE_DIR),SLICE_ENV))

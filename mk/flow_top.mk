# Top implementation flow

BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
SLICE_DIR ?= $(BUILD)/crf_slice
TOP_DIR ?= $(BUILD)/crf_top
TOP_THREADS ?= 6
OPENROAD ?= openroad -no_init -no_splash -exit
TOP_ENV = FLOW_LEVEL=crf_top FLOW_BUILD=$(TOP_DIR) TECH_DIR=$(TECH_DIR)
TOP_VIEWS = $(TOP_DIR)/views/crf_slice.lef $(foreach corner,slow typical fast,$(TOP_DIR)/views/crf_slice_$(corner).lib)
TOP_SETTINGS = flow/crf_top/config.tcl flow/scripts/load.tcl flow/scripts/checks.tcl $(TECH_DIR)/tech.tcl

# The slice's budgeted insertion delay, charged to its views until it has a clock tree
SLICE_INSERTION_PS ?= 220

.PHONY: top-synth top-views top-floorplan top-place top-route-estimate top-image

top-synth: $(TOP_DIR)/synth.v
top-views: $(TOP_VIEWS)
top-floorplan: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb
top-route-estimate: $(TOP_DIR)/global_route.odb
top-image: $(TOP_DIR)/placed.png

# Synthesis of the top's own logic, the slices as black boxes
$(TOP_DIR)/synth.v $(TOP_DIR)/slice_ports.v &: $(TECH_DIR)/tech.tcl flow/crf_top/synth.tcl flow/crf_top/config.tcl designs/crf_top.json $(wildcard rtl/lib/*.sv rtl/slice/crf_slice.sv rtl/top/*.sv)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) yosys -c flow/crf_top/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt

# Slice views, from the slice's placed database once it exists and from its outline estimate and port budgets until then
ifneq ($(wildcard $(SLICE_DIR)/placed.odb),)
$(TOP_VIEWS) &: $(SLICE_DIR)/placed.odb flow/scripts/abstract.tcl constraints/crf_slice/func.sdc
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	for corner in slow typical fast; do \
	  FLOW_LEVEL=crf_slice FLOW_BUILD=$(SLICE_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(TOP_THREADS) VIEW_DIR=$(TOP_DIR)/views \
	    VIEW_CORNER=$$corner VIEW_INSERTION=$(SLICE_INSERTION_PS) $(OPENROAD) flow/scripts/abstract.tcl > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/abstract_$$corner.log; exit 1); \
	  grep "^Abstract" $(TOP_DIR)/logs/abstract_$$corner.log; \
	done
else
$(TOP_VIEWS) &: $(TOP_DIR)/slice_ports.v flow/crf_top/slice_estimate.tcl flow/crf_slice/config.tcl flow/crf_slice/floorplan.tcl flow/crf_slice/pins.tcl
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	FLOW_BUILD=$(TOP_DIR) TECH_DIR=$(TECH_DIR) VIEW_DIR=$(TOP_DIR)/views $(OPENROAD) flow/crf_top/slice_estimate.tcl > $(TOP_DIR)/logs/slice_estimate.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/slice_estimate.log; exit 1)
	grep -E "^Slice estimate|^Wrote" $(TOP_DIR)/logs/slice_estimate.log
endif

# Floorplan and power grid
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_VIEWS) flow/crf_top/floorplan.tcl flow/crf_top/macros.tcl flow/crf_top/pins.tcl flow/scripts/scan_replace.tcl constraints/crf_top/func.sdc $(TOP_SETTINGS)
	$(TOP_ENV) $(OPENROAD) flow/crf_top/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/logs/floorplan.log; exit 1)
	grep -E "^Outline|^Scan|^Slice|^Macro|^Check" $(TOP_DIR)/logs/floorplan.log

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/crf_top/pdn.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/pdn.tcl > $(TOP_DIR)/logs/pdn.log 2>&1 || (tail -20 $(TOP_DIR)/logs/pdn.log; exit 1)
	grep -E "^Check" $(TOP_DIR)/logs/pdn.log

# Placement, scan stitching of the top's own chains, repair and legalization
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pdn.odb flow/crf_top/global_place.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/global_place.tcl > $(TOP_DIR)/logs/global_place.log 2>&1 || (tail -30 $(TOP_DIR)/logs/global_place.log; exit 1)
	grep -E "^Check|^global_place:" $(TOP_DIR)/logs/global_place.log

$(TOP_DIR)/scan.odb: $(TOP_DIR)/global_place.odb flow/crf_top/scan_stitch.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/scan_stitch.tcl > $(TOP_DIR)/logs/scan_stitch.log 2>&1 || (tail -20 $(TOP_DIR)/logs/scan_stitch.log; exit 1)
	grep -E "^Scan" $(TOP_DIR)/logs/scan_stitch.log

$(TOP_DIR)/repair.odb: $(TOP_DIR)/scan.odb flow/crf_top/repair.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/repair.tcl > $(TOP_DIR)/logs/repair.log 2>&1 || (tail -20 $(TOP_DIR)/logs/repair.log; exit 1)
	grep -E "^repair:|^SLVT" $(TOP_DIR)/logs/repair.log

$(TOP_DIR)/placed.odb: $(TOP_DIR)/repair.odb flow/crf_top/detail_place.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/detail_place.tcl > $(TOP_DIR)/logs/detail_place.log 2>&1 || (tail -20 $(TOP_DIR)/logs/detail_place.log; exit 1)
	grep -E "^placed:|^Utilization|^Check" $(TOP_DIR)/logs/detail_place.log

# Global route of the placed top, for the congestion of the crossbar strip
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/placed.odb flow/crf_top/global_route.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/global_route.tcl > $(TOP_DIR)/logs/global_route.log 2>&1 || (tail -20 $(TOP_DIR)/logs/global_route.log; exit 1)
	grep -E "^global_route:|^Overflow|^Strip" $(TOP_DIR)/logs/global_route.log

# Layout picture
$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/scripts/image.tcl flow/scripts/layout_image.py
	$(TOP_ENV) $(OPENROAD) flow/scripts/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 || (tail -20 $(TOP_DIR)/logs/image.log; exit 1)
	grep -E "^Wrote" $(TOP_DIR)/logs/image.log

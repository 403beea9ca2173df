# Top implementation flow

TOP_DIR ?= $(BUILD)/crf_top
TOP_ENV = FLOW_LEVEL=crf_top FLOW_BUILD=$(TOP_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS)
TOP_VIEWS = $(TOP_DIR)/views/crf_slice.lef $(foreach corner,slow typical fast,$(TOP_DIR)/views/crf_slice_$(corner).lib)

# The slice's budgeted insertion delay, charged to its views until it has a clock tree
SLICE_INSERTION_PS ?= 220

.PHONY: top-synth top-views top-floorplan top-place top-check top-route-estimate top-image

top-synth: $(TOP_DIR)/synth.v
top-views: $(TOP_VIEWS)
top-floorplan: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png
top-check: $(TOP_DIR)/placed.odb
	$(TOP_ENV) $(OPENROAD) tests/floorplan_check.tcl 2>&1 | tee $(TOP_DIR)/logs/floorplan_check.log
top-route-estimate: $(TOP_DIR)/global_route.odb $(TOP_DIR)/reports/strip_cut.txt
top-image: $(TOP_DIR)/placed.png

# Synthesis of the top's own logic, the slices as black boxes
$(TOP_DIR)/synth.v $(TOP_DIR)/crf_slice_ports.v &: $(TECH_DIR)/tech.tcl flow/scripts/synth.tcl flow/crf_top/config.tcl designs/crf_top.json $(wildcard rtl/lib/*.sv rtl/slice/crf_slice.sv rtl/top/*.sv)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) yosys -c flow/scripts/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt

# Slice views, from the slice's placed database once it exists and from its outline estimate and port budgets until then
ifneq ($(wildcard $(SLICE_DIR)/placed.odb),)
$(TOP_VIEWS) &: $(SLICE_DIR)/placed.odb flow/scripts/abstract.tcl constraints/crf_slice/func.sdc
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	for corner in slow typical fast; do \
	  $(SLICE_ENV) VIEW_DIR=$(TOP_DIR)/views VIEW_CORNER=$$corner VIEW_INSERTION=$(SLICE_INSERTION_PS) \
	    $(OPENROAD) flow/scripts/abstract.tcl > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/abstract_$$corner.log; exit 1); \
	  grep "^Abstract" $(TOP_DIR)/logs/abstract_$$corner.log; \
	done
else
$(TOP_VIEWS) &: $(TOP_DIR)/crf_slice_ports.v flow/crf_top/slice_estimate.tcl flow/scripts/grid.tcl flow/scripts/pins.tcl flow/crf_slice/config.tcl flow/crf_slice/outline.tcl flow/crf_slice/floorplan.tcl flow/crf_slice/pins.tcl
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	FLOW_LEVEL=crf_slice FLOW_BUILD=$(TOP_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS) VIEW_DIR=$(TOP_DIR)/views $(OPENROAD) flow/crf_top/slice_estimate.tcl > $(TOP_DIR)/logs/slice_estimate.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/slice_estimate.log; exit 1)
	grep -E "^Slice estimate|^Wrote" $(TOP_DIR)/logs/slice_estimate.log
endif

# Floorplan to global route, with the slice views read at the floorplan
$(eval $(call level_stages,crf_top,$(TOP_DIR),TOP_ENV))
$(TOP_DIR)/floorplan.odb: $(TOP_VIEWS)

# Wires across the centre of the crossbar strip
$(TOP_DIR)/reports/strip_cut.txt: $(TOP_DIR)/global_route.odb flow/crf_top/strip_cut.tcl
	$(TOP_ENV) $(OPENROAD) flow/crf_top/strip_cut.tcl > $(TOP_DIR)/logs/strip_cut.log 2>&1 || (tail -20 $(TOP_DIR)/logs/strip_cut.log; exit 1)
	grep -E "^Strip" $(TOP_DIR)/logs/strip_cut.log

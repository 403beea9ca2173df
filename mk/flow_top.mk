# Top implementation flow

TOP_DIR ?= $(BUILD)/crf_top
TOP_ENV = FLOW_LEVEL=crf_top FLOW_BUILD=$(TOP_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS)
TOP_VIEWS = $(TOP_DIR)/views/crf_slice.lef $(foreach corner,slow typical fast,$(TOP_DIR)/views/crf_slice_$(corner).lib)

.PHONY: top-synth top-views slice-views top-floorplan top-place top-check top-route-estimate top-image \
  top-cts top-guides top-route top-final

top-synth: $(TOP_DIR)/synth.v
top-views: $(TOP_VIEWS)
slice-views: $(TOP_VIEWS)
top-floorplan: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/placed.png
top-check: $(TOP_DIR)/placed.odb
	$(TOP_ENV) $(OPENROAD) tests/floorplan_check.tcl 2>&1 | tee $(TOP_DIR)/logs/floorplan_check.log
top-route-estimate: $(TOP_DIR)/global_route.odb $(TOP_DIR)/reports/strip_cut.txt
top-image: $(TOP_DIR)/placed.png
top-cts: $(TOP_DIR)/cts.odb
top-guides: $(TOP_DIR)/guides.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

# Synthesis of the top's own logic, the slices as black boxes
$(TOP_DIR)/synth.v $(TOP_DIR)/crf_slice_ports.v &: $(TECH_DIR)/tech.tcl $(call stamp,$(TOP_DIR)/stamps/synth,flow/scripts/synth.tcl designs/crf_top.json \
    $(wildcard rtl/lib/*.sv rtl/slice/crf_slice.sv rtl/top/*.sv),$(call stage_margins,synthesis) $(call level_settings,crf_top))
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) yosys -c flow/scripts/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt

# Slice views, one session for each corner, from the slice's final database
# SLICE_VIEW_STAGE = placed takes them from the placed slice instead, with its budgeted insertion delay charged as clock latency.
SLICE_VIEW_STAGE ?= final
SLICE_INSERTION_PS ?= 220
$(TOP_VIEWS) &: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(call stamp,$(TOP_DIR)/stamps/views,flow/scripts/abstract.tcl constraints/crf_slice/func.sdc,$(SLICE_VIEW_STAGE) $(SLICE_INSERTION_PS))
	mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	for corner in slow typical fast; do \
	  $(SLICE_ENV) VIEW_DIR=$(TOP_DIR)/views VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_INSERTION=$(SLICE_INSERTION_PS) \
	    $(OPENROAD) flow/scripts/abstract.tcl > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || (tail -20 $(TOP_DIR)/logs/abstract_$$corner.log; exit 1); \
	  grep "^Abstract" $(TOP_DIR)/logs/abstract_$$corner.log; \
	done

# Floorplan to global route, with the slice views read at the floorplan
$(eval $(call level_stages,crf_top,$(TOP_DIR),TOP_ENV))
$(TOP_DIR)/floorplan.odb: $(TOP_VIEWS)

# Wires across the centre of the crossbar strip
$(TOP_DIR)/reports/strip_cut.txt: $(TOP_DIR)/global_route.odb $(call stamp,$(TOP_DIR)/stamps/strip_cut,flow/crf_top/strip_cut.tcl)
	$(TOP_ENV) $(OPENROAD) flow/crf_top/strip_cut.tcl > $(TOP_DIR)/logs/strip_cut.log 2>&1 || (tail -20 $(TOP_DIR)/logs/strip_cut.log; exit 1)
	grep -E "^Strip" $(TOP_DIR)/logs/strip_cut.log

# Merge the slice's stream into the top's
$(TOP_DIR)/final.gds: $(SLICE_DIR)/final.gds
$(TOP_DIR)/final.gds: TOP_ENV += BLOCK_GDS=$(SLICE_DIR)/final.gds

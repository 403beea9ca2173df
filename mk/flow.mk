# Implementation flow

BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
SLICE_DIR ?= $(BUILD)/crf_slice
SLICE_RTL_FILES ?=
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_GUI ?= openroad -no_init -no_splash -gui -exit
# Each level routes with its own committed thread count, since a route differs with the count. FLOW_THREADS overrides it for trials.
FLOW_THREADS ?=
SLICE_ENV = FLOW_LEVEL=crf_slice FLOW_BUILD=$(SLICE_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(SLICE_RTL_FILES)"

# Content stamps
# $(call stamp,FILE,INPUTS,SETTINGS) writes the settings and the checksums of the inputs to FILE and names it. FILE is rewritten only when they change, so a stage that depends on it reruns when the content of its inputs changes, never for the dates that a checkout gives them. Checkpoints in the build folder keep their date dependencies.
stamp = $(shell mkdir -p $(dir $(1)) && { echo "$(3)"; sha256sum $(sort $(2)) 2>&1; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi && echo $(1))

# The stage margins that one stage reads
stage_margins = $(shell grep -h "_margin($(1))" flow/tech/stage_margins.tcl)

# A level's global route settings, which only the route stages read, and a checksum of its other settings without comments
route_settings = $(shell grep -E "^set route_" flow/$(1)/config.tcl | grep -v "^set route_end_")
detail_route_settings = $(shell grep -E "^set route_end_" flow/$(1)/config.tcl)
# The clock trunk script, for a level that sets clock regions
clock_trunk = $(if $(shell grep -l "^set clock_regions" flow/$(1)/config.tcl),flow/scripts/clock_trunk.tcl)
level_settings = $(shell grep -vE "^set route_|^ *\#|^ *$$" flow/$(1)/config.tcl | sha256sum)

.PHONY: tech slice-synth slice-floorplan slice-global-place slice-place slice-image slice-check slice-route-estimate \
  slice-cts slice-guides slice-route slice-repair slice-setup-eco slice-final adopt-build

tech: $(TECH_DIR)/tech.tcl
slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/pdn.odb
slice-global-place: $(SLICE_DIR)/global_place.odb
slice-place: $(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.png
slice-image: $(SLICE_DIR)/placed.png
slice-check: $(SLICE_DIR)/placed.odb
	$(SLICE_ENV) $(OPENROAD) tests/floorplan_check.tcl 2>&1 | tee $(SLICE_DIR)/logs/floorplan_check.log
slice-route-estimate: $(SLICE_DIR)/global_route.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-guides: $(SLICE_DIR)/guides.odb
slice-route: $(SLICE_DIR)/routed.odb
slice-repair: $(SLICE_DIR)/repaired.odb
slice-setup-eco: $(SLICE_DIR)/setup_eco_swaps.tcl
slice-final: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds

# Technology set-up from the installed kit
# Each file is replaced only when its content changes, so a new stage margin reruns the stages that read it and no others.
$(TECH_DIR)/make_tech.log: $(call stamp,$(TECH_DIR)/stamps/tech,$(wildcard flow/tech/*.tcl),$(FLOW_HOME))
	mkdir -p $(TECH_DIR)/new
	TECH_DIR=$(TECH_DIR)/new $(OPENROAD) flow/tech/make_tech.tcl > $(TECH_DIR)/new/make_tech.log 2>&1 || (tail -5 $(TECH_DIR)/new/make_tech.log; exit 1)
	for file in tech.tcl layer_rc.tcl stage_margins.tcl layout_files.tcl cell_report.txt; do \
	  cmp -s $(TECH_DIR)/new/$$file $(TECH_DIR)/$$file || mv $(TECH_DIR)/new/$$file $(TECH_DIR)/$$file; \
	done
	mv $(TECH_DIR)/new/make_tech.log $@
	rm -rf $(TECH_DIR)/new
	tail -12 $@
$(TECH_DIR)/tech.tcl $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/layout_files.tcl: $(TECH_DIR)/make_tech.log ;

# Slice synthesis
$(SLICE_DIR)/synth.v: $(TECH_DIR)/tech.tcl $(call stamp,$(SLICE_DIR)/stamps/synth,flow/scripts/synth.tcl designs/crf_slice.json \
    $(wildcard rtl/lib/*.sv rtl/slice/*.sv) $(SLICE_RTL_FILES),$(call stage_margins,synthesis) $(call level_settings,crf_slice))
	mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) yosys -c flow/scripts/synth.tcl > $(SLICE_DIR)/logs/synth.log 2>&1 || (tail -20 $(SLICE_DIR)/logs/synth.log; exit 1)
	grep -E "cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt

# Stages from the floorplan to global route, the same scripts at every level
# Arguments: level, its build folder, and the variable that holds its environment.
define level_stages
$(2)/floorplan.odb: $(2)/synth.v $(TECH_DIR)/tech.tcl $(TECH_DIR)/layer_rc.tcl $$(call stamp,$(2)/stamps/floorplan,flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl \
    flow/scripts/pins.tcl flow/scripts/load.tcl flow/scripts/checks.tcl flow/$(1)/outline.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl \
    constraints/$(1)/func.sdc /opt/signoff/sdc.tcl,$$(call level_settings,$(1)))
	$$($(3)) $$(OPENROAD) flow/scripts/floorplan.tcl > $(2)/logs/floorplan.log 2>&1 || (tail -20 $(2)/logs/floorplan.log; exit 1)
	grep -E "^Outline|^Scan|^Slice|^Macro|^Check" $(2)/logs/floorplan.log

$(2)/pdn.odb: $(2)/floorplan.odb $$(call stamp,$(2)/stamps/pdn,flow/scripts/pdn.tcl flow/scripts/grid.tcl)
	$$($(3)) $$(OPENROAD) flow/scripts/pdn.tcl > $(2)/logs/pdn.log 2>&1 || (tail -20 $(2)/logs/pdn.log; exit 1)
	grep -E "^Check" $(2)/logs/pdn.log

$(2)/global_place.odb: $(2)/pdn.odb $$(call stamp,$(2)/stamps/global_place,flow/scripts/global_place.tcl flow/scripts/pins.tcl flow/$(1)/pins.tcl)
	$$($(3)) $$(OPENROAD) flow/scripts/global_place.tcl > $(2)/logs/global_place.log 2>&1 || (tail -30 $(2)/logs/global_place.log; exit 1)
	grep -E "^Check|^Scan enable|^global_place:" $(2)/logs/global_place.log

$(2)/scan.odb: $(2)/global_place.odb $$(call stamp,$(2)/stamps/scan,flow/scripts/scan_stitch.tcl)
	$$($(3)) $$(OPENROAD) flow/scripts/scan_stitch.tcl > $(2)/logs/scan_stitch.log 2>&1 || (tail -20 $(2)/logs/scan_stitch.log; exit 1)
	grep -E "^Scan" $(2)/logs/scan_stitch.log

$(2)/repair.odb: $(2)/scan.odb $$(call stamp,$(2)/stamps/repair,flow/scripts/repair.tcl,$$(call stage_margins,place))
	$$($(3)) $$(OPENROAD) flow/scripts/repair.tcl > $(2)/logs/repair.log 2>&1 || (tail -20 $(2)/logs/repair.log; exit 1)
	grep -E "^repair:|^SLVT" $(2)/logs/repair.log

$(2)/placed.odb: $(2)/repair.odb $$(call stamp,$(2)/stamps/placed,flow/scripts/detail_place.tcl,$$(call stage_margins,place))
	$$($(3)) $$(OPENROAD) flow/scripts/detail_place.tcl > $(2)/logs/detail_place.log 2>&1 || (tail -20 $(2)/logs/detail_place.log; exit 1)
	grep -E "^placed:|^Utilization|^Check" $(2)/logs/detail_place.log

$(2)/placed.png: $(2)/placed.odb $$(call stamp,$(2)/stamps/image,flow/scripts/image.tcl flow/scripts/layout_image.py)
	$$($(3)) $$(OPENROAD) flow/scripts/image.tcl > $(2)/logs/image.log 2>&1 || (tail -20 $(2)/logs/image.log; exit 1)
	grep -E "^Wrote" $(2)/logs/image.log

# A global route that has not ended in 15 minutes is stopped, and the target fails
$(2)/global_route.odb: $(2)/placed.odb $$(call stamp,$(2)/stamps/global_route,flow/scripts/global_route.tcl,$$(call route_settings,$(1)))
	$$($(3)) QT_QPA_PLATFORM=offscreen timeout 900 $$(OPENROAD_GUI) flow/scripts/global_route.tcl > $(2)/logs/global_route.log 2>&1 || (tail -20 $(2)/logs/global_route.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(2)/logs/global_route.log
	grep -E "^global_route:|^Wrote" $(2)/logs/global_route.log

$(2)/cts.odb: $(2)/placed.odb $$(call stamp,$(2)/stamps/cts,flow/scripts/cts.tcl $$(call clock_trunk,$(1)) flow/scripts/clock_report.tcl,$$(call stage_margins,cts))
	$$($(3)) $$(OPENROAD) flow/scripts/cts.tcl > $(2)/logs/cts.log 2>&1 || (tail -20 $(2)/logs/cts.log; exit 1)
	grep -E "^Clock|^cts|^SLVT" $(2)/logs/cts.log

$(2)/guides.odb: $(2)/cts.odb $$(call stamp,$(2)/stamps/guides,flow/scripts/route_guides.tcl flow/scripts/clock_report.tcl,$$(call stage_margins,global_route) $$(call route_settings,$(1)))
	$$($(3)) $$(OPENROAD) flow/scripts/route_guides.tcl > $(2)/logs/route_guides.log 2>&1 || (tail -20 $(2)/logs/route_guides.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(2)/logs/route_guides.log | tail -14
	grep -E "^Clock|^guides|^Antennas|^SLVT" $(2)/logs/route_guides.log

$(2)/routed.odb: $(2)/guides.odb $(TECH_DIR)/layout_files.tcl $$(call stamp,$(2)/stamps/routed,flow/scripts/detail_route.tcl,$$(call detail_route_settings,$(1)))
	$$($(3)) $$(OPENROAD) flow/scripts/detail_route.tcl > $(2)/logs/detail_route.log 2>&1 || (tail -20 $(2)/logs/detail_route.log; exit 1)
	grep -E "^Route" $(2)/logs/detail_route.log

# The repair stage routes again in a session of its own where its route on the routed wires stops on pin access
$(2)/repaired.odb: $(2)/routed.odb $(TECH_DIR)/layout_files.tcl $$(call stamp,$(2)/stamps/repaired,flow/scripts/route_repair.sh flow/scripts/route_repair.tcl flow/scripts/long_net_rc.tcl flow/scripts/pin_wire_ends.tcl flow/scripts/route_full.tcl flow/scripts/route_count.tcl,$$(call stage_margins,route))
	$$($(3)) flow/scripts/route_repair.sh $$(OPENROAD)

$(2)/setup_eco_swaps.tcl: $(2)/repaired.odb $(TECH_DIR)/layout_files.tcl $$(call stamp,$(2)/stamps/setup_eco,flow/scripts/setup_eco.tcl flow/scripts/flavour_swap.tcl flow/scripts/net_names.tcl,$$(call stage_margins,route))
	$$($(3)) $$(OPENROAD) flow/scripts/setup_eco.tcl > $(2)/logs/setup_eco.log 2>&1 || (tail -20 $(2)/logs/setup_eco.log; exit 1)
	grep -E "^setup_eco|^Setup ECO|^SLVT" $(2)/logs/setup_eco.log

# A level's own ECO on the final database, flow/LEVEL/final_eco.tcl where there is one, a sizing ECO where setup still misses, and the last swaps on its extraction end the stage
$(2)/final.odb $(2)/final.def &: $(2)/repaired.odb $(2)/setup_eco_swaps.tcl $(TECH_DIR)/layout_files.tcl $$(call stamp,$(2)/stamps/final,flow/scripts/final.tcl flow/scripts/final_sizing.tcl flow/scripts/final_swaps.tcl flow/scripts/flavour_swap.tcl flow/scripts/long_net_rc.tcl flow/scripts/net_names.tcl flow/scripts/clock_report.tcl $$(wildcard flow/$(1)/final_eco.tcl))
	$$($(3)) $$(OPENROAD) flow/scripts/final.tcl > $(2)/logs/final.log 2>&1 || (tail -20 $(2)/logs/final.log; exit 1)
	grep -E "^Clock|^final|^Wrote" $(2)/logs/final.log
	$$(if $$(wildcard flow/$(1)/final_eco.tcl),$$($(3)) $$(OPENROAD) flow/$(1)/final_eco.tcl > $(2)/logs/final_eco.log 2>&1 || (tail -20 $(2)/logs/final_eco.log; exit 1); grep -E "^Clock|^ECO|^Route|^final" $(2)/logs/final_eco.log)
	$$($(3)) $$(OPENROAD) flow/scripts/final_sizing.tcl > $(2)/logs/final_sizing.log 2>&1 || (tail -20 $(2)/logs/final_sizing.log; exit 1)
	grep -E "^Final sizing: [0-9s]|^Route|^final_sizing" $(2)/logs/final_sizing.log
	$$($(3)) $$(OPENROAD) flow/scripts/final_swaps.tcl > $(2)/logs/final_swaps.log 2>&1 || (tail -20 $(2)/logs/final_swaps.log; exit 1)
	grep -E "^Clock|^Final swaps|^SLVT|^final" $(2)/logs/final_swaps.log

$(2)/final.gds: $(2)/final.def $(TECH_DIR)/layout_files.tcl $$(call stamp,$(2)/stamps/gds,flow/scripts/gds.tcl flow/scripts/gds.py)
	$$($(3)) $$(OPENROAD) flow/scripts/gds.tcl > $(2)/logs/gds.log 2>&1 || (tail -20 $(2)/logs/gds.log; exit 1)
	grep -E "^GDS" $(2)/logs/gds.log
endef

$(eval $(call level_stages,crf_slice,$(SLICE_DIR),SLICE_ENV))

# Take a build folder written before the stamps existed as built from this checkout
# The stamps are written now and dated back, so that nothing reruns for them. Use it only on a folder that you know matches the checkout.
adopt-build:
	find $(BUILD)/ -path '*/stamps/*' -exec touch -d @0 {} +

# Project checks on final data

CHECK_DIR ?= $(BUILD)/checks
CHECK_TECH ?= $(BUILD)/tech
CHECK_JOBS ?= 2
SCAN_SIMULATOR ?= icarus
CHECK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
SLICE_DIR ?= $(BUILD)/crf_slice
TOP_DIR ?= $(BUILD)/crf_top

# Slice data
SLICE_NETLIST ?= $(SLICE_DIR)/final.v
SLICE_CHAINS ?= $(SLICE_DIR)/scan_chains.txt
SLICE_FINAL_DB ?= $(SLICE_DIR)/final.odb
SLICE_PLACED_DB ?= $(SLICE_DIR)/placed.odb
SLICE_CTS_DB ?= $(SLICE_DIR)/cts.odb
SLICE_GLOBAL_ROUTE_DB ?= $(SLICE_DIR)/guides.odb
SLICE_GUIDES_SPEF ?= $(SLICE_DIR)/guides_slow.spef
SLICE_SPEF_SLOW ?= $(SLICE_DIR)/final.spef
SLICE_SPEF_FAST ?= $(SLICE_DIR)/final.spef
SLICE_GDS ?= $(SLICE_DIR)/final.gds

# Top data
TOP_NETLIST ?= $(TOP_DIR)/final.v
TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
TOP_FINAL_DB ?= $(TOP_DIR)/final.odb
TOP_PLACED_DB ?= $(TOP_DIR)/placed.odb
TOP_CTS_DB ?= $(TOP_DIR)/cts.odb
TOP_GLOBAL_ROUTE_DB ?= $(TOP_DIR)/guides.odb
TOP_GUIDES_SPEF ?= $(TOP_DIR)/guides_slow.spef
TOP_SPEF_SLOW ?= $(TOP_DIR)/final.spef
TOP_SPEF_FAST ?= $(TOP_DIR)/final.spef
TOP_GDS ?= $(TOP_DIR)/final.gds
TOP_SLICE_LIBERTY ?= $(TOP_DIR)/views/crf_slice_slow.lib

# Run one check into its log, and pass only on its PASS line
# Arguments: log, command.
run_check = mkdir -p $(dir $(1)) && ($(2)) 2>&1 | tee $(1) && grep -q "^CHECK .* PASS$$" $(1)

CHECKS_slice = check-slice-scan-shift check-slice-reset-x check-slice-slvt-share check-slice-outline check-slice-correlation \
  check-slice-metal-shapes
CHECKS_top = check-top-scan-shift check-top-reset-x check-top-flat-timing check-top-slvt-share check-top-outline \
  check-top-channel-width check-top-correlation check-top-metal-shapes

.PHONY: checks-slice checks-top checks-cases rc-table correlation-breakdown $(CHECKS_slice) $(CHECKS_top)

# Every check of a level, also after one has failed
checks-slice checks-top: checks-%:
	mkdir -p $(CHECK_DIR)/crf_$*
	rm -f $(CHECK_DIR)/crf_$*/*.log
	$(MAKE) --no-print-directory -k $(CHECKS_$*) > $(CHECK_DIR)/crf_$*.log 2>&1 || true
	grep -h "^CHECK " $(CHECK_DIR)/crf_$*/*.log || true
	passed=$$(grep -l "^CHECK .* PASS$$" $(CHECK_DIR)/crf_$*/*.log | wc -l); \
	  echo "crf_$*: $$passed of $(words $(CHECKS_$*)) checks passed"; test $$passed -eq $(words $(CHECKS_$*))

# Scan shift
check-slice-scan-shift:
	$(call run_check,$(CHECK_DIR)/crf_slice/scan_shift.log,python3 checks/scan_shift.py --level crf_slice --simulator $(SCAN_SIMULATOR) \
	  --netlist $(SLICE_NETLIST) --chains $(SLICE_CHAINS) --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_slice/scan_shift)

check-top-scan-shift:
	$(call run_check,$(CHECK_DIR)/crf_top/scan_shift.log,python3 checks/scan_shift.py --level crf_top --simulator $(SCAN_SIMULATOR) \
	  --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) --slice-netlist $(SLICE_NETLIST) --slice-chains $(SLICE_CHAINS) \
	  --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_top/scan_shift)

# Unknown outputs after reset
check-slice-reset-x:
	$(call run_check,$(CHECK_DIR)/crf_slice/reset_x.log,python3 checks/reset_x.py --level crf_slice \
	  --netlist $(SLICE_NETLIST) --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_slice/reset_x)

check-top-reset-x:
	$(call run_check,$(CHECK_DIR)/crf_top/reset_x.log,python3 checks/reset_x.py --level crf_top \
	  --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_top/reset_x)

# Flat timing of the top with its slices
check-top-flat-timing:
	$(call run_check,$(CHECK_DIR)/crf_top/flat_timing.log,python3 checks/flat_timing.py \
	  --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --top-spef-slow $(TOP_SPEF_SLOW) --top-spef-fast $(TOP_SPEF_FAST) \
	  --slice-spef-slow $(SLICE_SPEF_SLOW) --slice-spef-fast $(SLICE_SPEF_FAST) \
	  --tech $(CHECK_TECH) --jobs $(CHECK_JOBS) --out $(CHECK_DIR)/crf_top/flat_timing)

# SLVT share, outline and channels
check-slice-slvt-share check-top-slvt-share: check-%-slvt-share:
	$(call run_check,$(CHECK_DIR)/crf_$*/slvt_share.log,CHECK_DATABASE=$($(if $(filter slice,$*),SLICE,TOP)_FINAL_DB) \
	  $(CHECK_OPENROAD) checks/slvt_share.tcl)

check-slice-outline check-top-outline: check-%-outline:
	$(call run_check,$(CHECK_DIR)/crf_$*/outline.log,CHECK_LEVEL=crf_$* CHECK_DATABASE=$($(if $(filter slice,$*),SLICE,TOP)_FINAL_DB) \
	  $(CHECK_OPENROAD) checks/outline.tcl)

check-top-channel-width:
	$(call run_check,$(CHECK_DIR)/crf_top/channel_width.log,CHECK_DATABASE=$(TOP_FINAL_DB) $(CHECK_OPENROAD) checks/channel_width.tcl)

# Bends and gaps in M4 to M7 over the whole stream, which sign-off samples in windows
check-slice-metal-shapes check-top-metal-shapes: check-%-metal-shapes:
	$(call run_check,$(CHECK_DIR)/crf_$*/metal_shapes.log,python3 checks/metal_shapes.py \
	  --gds $($(if $(filter slice,$*),SLICE,TOP)_GDS) --top crf_$* --out $(CHECK_DIR)/crf_$*/metal_shapes \
	  $(if $(filter slice,$*),--layers M4$(comma)M5$(comma)M6))

# Correlation of estimates with extraction
check-slice-correlation:
	$(call run_check,$(CHECK_DIR)/crf_slice/correlation.log,python3 checks/correlation.py --level crf_slice \
	  --placed $(SLICE_PLACED_DB) --cts $(SLICE_CTS_DB) --estimate-spef $(SLICE_GUIDES_SPEF) --final $(SLICE_FINAL_DB) \
	  --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_slice/correlation)

check-top-correlation:
	$(call run_check,$(CHECK_DIR)/crf_top/correlation.log,python3 checks/correlation.py --level crf_top \
	  --placed $(TOP_PLACED_DB) --cts $(TOP_CTS_DB) --estimate-spef $(TOP_GUIDES_SPEF) --final $(TOP_FINAL_DB) \
	  --block-liberty $(TOP_SLICE_LIBERTY) --tech $(CHECK_TECH) --out $(CHECK_DIR)/crf_top/correlation)

# Layer RC table fitted to both levels' extraction, written over the committed one
# The arguments pass through a call, which splits at bare commas.
comma := ,
# Name the runs that built the layouts, for the table's header: make rc-table SLICE_RUN=r32 TOP_RUN=r32
RC_TABLE ?= flow/tech/rc_table.tcl
rc-table:
	test -n "$(SLICE_RUN)" -a -n "$(TOP_RUN)" || (echo "rc-table: set SLICE_RUN and TOP_RUN"; exit 1)
	$(call run_check,$(CHECK_DIR)/rc_table.log,python3 checks/rc_table.py \
	  --level crf_slice$(comma)$(SLICE_RUN)$(comma)$(SLICE_FINAL_DB)$(comma)$(SLICE_GLOBAL_ROUTE_DB) \
	  --level crf_top$(comma)$(TOP_RUN)$(comma)$(TOP_FINAL_DB)$(comma)$(TOP_GLOBAL_ROUTE_DB)$(comma)$(TOP_SLICE_LIBERTY) \
	  --tech $(CHECK_TECH) --out $(CHECK_DIR)/rc_table --table $(RC_TABLE))

# Correlation misses by cause, from the correlation checks' folders
correlation-breakdown:
	python3 checks/correlation_breakdown.py --level crf_slice --global-route $(SLICE_GLOBAL_ROUTE_DB) \
	  --estimate-spef $(SLICE_DIR)/guides_plain_slow.spef --correlation $(CHECK_DIR)/crf_slice/correlation --tech $(CHECK_TECH) \
	  --out $(CHECK_DIR)/crf_slice/correlation_breakdown 2>&1 | tee $(CHECK_DIR)/crf_slice/correlation_breakdown.log
	python3 checks/correlation_breakdown.py --level crf_top --global-route $(TOP_GLOBAL_ROUTE_DB) \
	  --estimate-spef $(TOP_DIR)/guides_plain_slow.spef --correlation $(CHECK_DIR)/crf_top/correlation \
	  --block-liberty $(TOP_SLICE_LIBERTY) --tech $(CHECK_TECH) \
	  --out $(CHECK_DIR)/crf_top/correlation_breakdown 2>&1 | tee $(CHECK_DIR)/crf_top/correlation_breakdown.log
	python3 checks/correlation_breakdown.py --search $(CHECK_DIR)/crf_slice/correlation_breakdown/nets.csv \
	  $(CHECK_DIR)/crf_top/correlation_breakdown/nets.csv 2>&1 | tee $(CHECK_DIR)/correlation_search.log

# Bad inputs, on each of which its check must fail for the fault put in
# Arguments: check, command, pattern of the expected reason.
CASE_DIR = $(CHECK_DIR)/cases
expect_fail = mkdir -p $(CASE_DIR) && ($(2)) 2>&1 | tee $(CASE_DIR)/$(1).log || true; \
  if grep -qE "^CHECK $(1) FAIL: .*($(3))" $(CASE_DIR)/$(1).log; then echo "CASE $(1) PASS: the check failed as it must"; \
  else echo "CASE $(1) FAIL: the check did not fail on the fault"; exit 1; fi

CASES = case-scan-shift case-reset-x case-flat-timing case-flat-timing-slow-hold case-flat-timing-annotation case-slvt-share case-outline case-outline-utilization case-channel-width case-correlation case-correlation-plain case-rc-table case-metal-shapes

.PHONY: $(CASES)

checks-cases:
	mkdir -p $(CASE_DIR)
	$(MAKE) --no-print-directory -k $(CASES) > $(CASE_DIR).log 2>&1 || true
	grep -h "^CASE " $(CASE_DIR).log || true
	passed=$$(grep -c "^CASE .* PASS" $(CASE_DIR).log); \
	  echo "cases: $$passed of $(words $(CASES)) checks failed on their bad input"; test $$passed -eq $(words $(CASES))

# The slice's stream with a bend, a side gap and an end gap added beside the die
case-metal-shapes:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/metal_shapes_faults.py $(SLICE_GDS) crf_slice $(CASE_DIR)/metal_shapes.gds --faults
	$(call expect_fail,metal_shapes,python3 checks/metal_shapes.py --gds $(CASE_DIR)/metal_shapes.gds --top crf_slice \
	  --out $(CASE_DIR)/metal_shapes --layers M4$(comma)M5$(comma)M6$(comma)M7,M4 side gaps under 24 nm: [0-9]+.*M6 bends: [0-9]+.*M7 end gaps under 40 nm: [0-9]+)

# The same check on shapes alone, for the landing checks: legal shapes at the rules' limits pass, and the faults fail
.PHONY: metal-shapes-cases
metal-shapes-cases:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/metal_shapes_faults.py - crf_case $(CASE_DIR)/metal_shapes_legal.gds
	$(call run_check,$(CASE_DIR)/metal_shapes_legal.log,python3 checks/metal_shapes.py --gds $(CASE_DIR)/metal_shapes_legal.gds \
	  --top crf_case --out $(CASE_DIR)/metal_shapes_legal)
	python3 tests/cases/metal_shapes_faults.py - crf_case $(CASE_DIR)/metal_shapes_faults.gds --faults
	$(call expect_fail,metal_shapes,python3 checks/metal_shapes.py --gds $(CASE_DIR)/metal_shapes_faults.gds --top crf_case \
	  --out $(CASE_DIR)/metal_shapes_faults,M4 side gaps under 24 nm: 2.*M4 end gaps under 40 nm: 1.*M6 bends: 2.*M7 end gaps under 40 nm: 1$$)

# The stream stage on a small level with a block's via of the same generated name, for the landing checks
.PHONY: gds-via-names-case
gds-via-names-case: $(CHECK_TECH)/layout_files.tcl
	mkdir -p $(CASE_DIR)
	python3 tests/cases/gds_via_names.py "$$(sed -n 's/^set klayout_tech //p' $(CHECK_TECH)/layout_files.tcl)" \
	  "$$(sed -n 's/^set tech_lef //p' $(CHECK_TECH)/tech.tcl)" $(CASE_DIR)/gds_via_names 2>&1 | tee $(CASE_DIR)/gds_via_names.log
	grep -q "^GDS VIA NAMES PASS$$" $(CASE_DIR)/gds_via_names.log

case-scan-shift:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/scan_shift_cut_chain.py $(SLICE_NETLIST) $(SLICE_CHAINS) $(CASE_DIR)/scan_shift_cut_chain.v 7 90
	$(call expect_fail,scan_shift,python3 checks/scan_shift.py --level crf_slice --netlist $(CASE_DIR)/scan_shift_cut_chain.v \
	  --chains $(SLICE_CHAINS) --tech $(CHECK_TECH) --out $(CASE_DIR)/scan_shift,broken chains)

case-reset-x:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/reset_x_open_reset.py $(TOP_NETLIST) $(CASE_DIR)/reset_x_open_reset.v u_slice0
	$(call expect_fail,reset_x,python3 checks/reset_x.py --level crf_top --netlist $(CASE_DIR)/reset_x_open_reset.v \
	  --slice-netlist $(SLICE_NETLIST) --tech $(CHECK_TECH) --out $(CASE_DIR)/reset_x,unknown after reset)

case-flat-timing:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/flat_timing_scaled_net.py $(SLICE_SPEF_SLOW) $(CASE_DIR)/flat_timing_slow.spef clk 500
	python3 tests/cases/flat_timing_scaled_net.py $(SLICE_SPEF_FAST) $(CASE_DIR)/flat_timing_fast.spef clk 500
	$(call expect_fail,flat_timing,python3 checks/flat_timing.py --modes func \
	  --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --top-spef-slow $(TOP_SPEF_SLOW) --top-spef-fast $(TOP_SPEF_FAST) \
	  --slice-spef-slow $(CASE_DIR)/flat_timing_slow.spef --slice-spef-fast $(CASE_DIR)/flat_timing_fast.spef \
	  --tech $(CHECK_TECH) --jobs $(CHECK_JOBS) --out $(CASE_DIR)/flat_timing,insertion|skew)

# A slice clock made late at the slow corner alone misses hold there into the slices, while the fast corner passes
case-flat-timing-slow-hold:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/flat_timing_scaled_net.py $(SLICE_SPEF_SLOW) $(CASE_DIR)/flat_timing_slow_hold.spef clk 2000
	$(call expect_fail,flat_timing,python3 checks/flat_timing.py --modes func \
	  --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --top-spef-slow $(TOP_SPEF_SLOW) --top-spef-fast $(TOP_SPEF_FAST) \
	  --slice-spef-slow $(CASE_DIR)/flat_timing_slow_hold.spef --slice-spef-fast $(SLICE_SPEF_FAST) \
	  --tech $(CHECK_TECH) --jobs $(CHECK_JOBS) --out $(CASE_DIR)/flat_timing_slow_hold,hold in func at slow)

case-flat-timing-annotation:
	mkdir -p $(CASE_DIR)
	python3 tests/cases/flat_timing_dropped_net.py $(TOP_SPEF_SLOW) $(CASE_DIR)/flat_timing_dropped.spef cp0_req_valid
	$(call expect_fail,flat_timing,python3 checks/flat_timing.py --modes func \
	  --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --top-spef-slow $(CASE_DIR)/flat_timing_dropped.spef --top-spef-fast $(CASE_DIR)/flat_timing_dropped.spef \
	  --slice-spef-slow $(SLICE_SPEF_SLOW) --slice-spef-fast $(SLICE_SPEF_FAST) \
	  --tech $(CHECK_TECH) --jobs $(CHECK_JOBS) --out $(CASE_DIR)/flat_timing_annotation,unannotated drivers with loads)

case-slvt-share:
	mkdir -p $(CASE_DIR)
	CASE_DATABASE=$(SLICE_FINAL_DB) CASE_OUTPUT=$(CASE_DIR)/slvt_share.odb $(CHECK_OPENROAD) tests/cases/slvt_share_all_slvt.tcl
	$(call expect_fail,slvt_share,CHECK_DATABASE=$(CASE_DIR)/slvt_share.odb $(CHECK_OPENROAD) checks/slvt_share.tcl,are SLVT)

case-outline:
	mkdir -p $(CASE_DIR)
	CASE_DATABASE=$(SLICE_FINAL_DB) CASE_OUTPUT=$(CASE_DIR)/outline.odb $(CHECK_OPENROAD) tests/cases/outline_short_core.tcl
	$(call expect_fail,outline,CHECK_LEVEL=crf_slice CHECK_DATABASE=$(CASE_DIR)/outline.odb $(CHECK_OPENROAD) checks/outline.tcl,aspect ratio)

case-outline-utilization:
	mkdir -p $(CASE_DIR)
	CASE_DATABASE=$(SLICE_FINAL_DB) CASE_OUTPUT=$(CASE_DIR)/outline_utilization.odb $(CHECK_OPENROAD) tests/cases/outline_fewer_cells.tcl
	$(call expect_fail,outline,CHECK_LEVEL=crf_slice CHECK_DATABASE=$(CASE_DIR)/outline_utilization.odb $(CHECK_OPENROAD) checks/outline.tcl,utilization)

case-channel-width:
	mkdir -p $(CASE_DIR)
	CASE_DATABASE=$(TOP_FINAL_DB) CASE_OUTPUT=$(CASE_DIR)/channel_width.odb $(CHECK_OPENROAD) tests/cases/channel_width_moved_slice.tcl
	$(call expect_fail,channel_width,CHECK_DATABASE=$(CASE_DIR)/channel_width.odb $(CHECK_OPENROAD) checks/channel_width.tcl,u_slice2 to u_slice3)

case-correlation:
	mkdir -p $(CASE_DIR)
	CHECK_DATABASE=$(SLICE_FINAL_DB) CHECK_SPEF=$(CASE_DIR)/correlation_extracted.spef $(CHECK_OPENROAD) checks/extract.tcl \
	  > $(CASE_DIR)/correlation_extract.log 2>&1
	python3 tests/cases/correlation_scaled_spef.py $(CASE_DIR)/correlation_extracted.spef $(CASE_DIR)/correlation_scaled.spef 1.25
	$(call expect_fail,correlation,python3 checks/correlation.py --level crf_slice \
	  --placed $(SLICE_PLACED_DB) --cts $(SLICE_CTS_DB) --estimate-spef $(SLICE_GUIDES_SPEF) --final $(SLICE_FINAL_DB) \
	  --extracted-spef $(CASE_DIR)/correlation_scaled.spef --tech $(CHECK_TECH) --out $(CASE_DIR)/correlation,total wire capacitance)

# The stage's estimate without its crowding term, on the layouts where the crowded one passes
case-correlation-plain:
	$(call expect_fail,correlation,python3 checks/correlation.py --level crf_slice \
	  --placed $(SLICE_PLACED_DB) --cts $(SLICE_CTS_DB) --estimate-spef $(SLICE_DIR)/guides_plain_slow.spef --final $(SLICE_FINAL_DB) \
	  --tech $(CHECK_TECH) --out $(CASE_DIR)/correlation_plain,of long nets within)

case-rc-table:
	mkdir -p $(CASE_DIR)
	CHECK_DATABASE=$(SLICE_FINAL_DB) CHECK_SPEF=$(CASE_DIR)/rc_table_extracted.spef $(CHECK_OPENROAD) checks/extract.tcl \
	  > $(CASE_DIR)/rc_table_extract.log 2>&1
	python3 tests/cases/rc_table_shuffled_spef.py $(CASE_DIR)/rc_table_extracted.spef $(CASE_DIR)/rc_table_shuffled.spef
	$(call expect_fail,rc_table,python3 checks/rc_table.py \
	  --level crf_slice,shuffled,$(SLICE_FINAL_DB),$(SLICE_GLOBAL_ROUTE_DB) \
	  --extracted-spef crf_slice,$(CASE_DIR)/rc_table_shuffled.spef --tech $(CHECK_TECH) \
	  --out $(CASE_DIR)/rc_table --table $(CASE_DIR)/rc_table.tcl,holds .* of long nets)

# Bench runs beside sign-off: directed tests and sweeps of the random test

BENCH_DIR ?= $(BUILD)/bench
BENCH_REPLACE ?=
FIRST ?= 1
LAST ?= 300
DIRECTED_TESTS ?= lost_atomic_pick two_port_turns missed_then_passed arrival_ahead streaming_atomics atomic_two_ports slot_waiters
RELEASE_1_0 := f934e2a
REGS_BEFORE_MEND := 08f3471

.PHONY: bench-build bench-directed random-sweep random-sweep-short case-random-sweep case-bench-directed \
  case-bench-reset case-bench-quiesce case-latency-conditions

# BENCH_REPLACE names files that take the place of the committed RTL files of their names
bench-build:
	tests/bench/build.sh $(BENCH_DIR) $(BENCH_REPLACE)

bench-directed: bench-build
	tests/bench/directed.sh $(BENCH_DIR)/obj/bench $(BENCH_DIR)/directed $(DIRECTED_TESTS)

random-sweep: bench-build
	tests/bench/sweep.sh $(BENCH_DIR)/obj/bench $(BENCH_DIR)/sweep $(FIRST) $(LAST)

# Ten seeds for the landing checks
random-sweep-short:
	$(MAKE) --no-print-directory random-sweep FIRST=1 LAST=10

# An input stage that asks for a waiting port beside its arrival wins two ports in a cycle, so the sweep must fail
case-random-sweep:
	mkdir -p $(BENCH_DIR)/case_second_grant
	python3 tests/cases/alloc_second_grant.py rtl/top/crf_xbar_alloc.sv $(BENCH_DIR)/case_second_grant/crf_xbar_alloc.sv
	tests/bench/build.sh $(BENCH_DIR)/case_second_grant $(BENCH_DIR)/case_second_grant/crf_xbar_alloc.sv
	tests/bench/sweep.sh $(BENCH_DIR)/case_second_grant/obj/bench $(BENCH_DIR)/case_second_grant/sweep 1 2 || true
	if grep -q "^seed 1 .* FAIL .*reference: " $(BENCH_DIR)/case_second_grant/sweep/seeds.txt; then \
	  echo "CASE random_sweep PASS: the sweep failed seed 1 on the reference's check"; \
	else echo "CASE random_sweep FAIL: the sweep did not fail seed 1 on the reference's check"; exit 1; fi

# The top of release 1.0 misses n + 7 after a lost atomic pick and leaves an atomic behind two busy ports
case-bench-directed:
	rm -rf $(BENCH_DIR)/release_1_0/rtl
	mkdir -p $(BENCH_DIR)/release_1_0/rtl
	for file in $$(git ls-tree --name-only $(RELEASE_1_0) rtl/top/); do \
	  git show $(RELEASE_1_0):$$file > $(BENCH_DIR)/release_1_0/rtl/$$(basename $$file); done
	tests/bench/build.sh $(BENCH_DIR)/release_1_0 $(BENCH_DIR)/release_1_0/rtl/*.sv
	tests/bench/directed.sh $(BENCH_DIR)/release_1_0/obj/bench $(BENCH_DIR)/release_1_0/directed $(DIRECTED_TESTS) \
	  | tee $(BENCH_DIR)/release_1_0/directed.log || true
	if grep -q "^directed: lost_atomic_pick FAIL .*Latency: " $(BENCH_DIR)/release_1_0/directed.log && \
	  grep -q "^directed: atomic_two_ports FAIL .*rule 5: atomic" $(BENCH_DIR)/release_1_0/directed.log; then \
	  echo "CASE bench_directed PASS: lost_atomic_pick and atomic_two_ports failed on release 1.0"; \
	else echo "CASE bench_directed FAIL: the directed tests did not fail on release 1.0 as they must"; exit 1; fi

# The register slave before its mend counts the fabric's last events across a three-cycle reset, so test reset must
# fail in mid-traffic from a zero start and at power-up from a start at ones
case-bench-reset:
	mkdir -p $(BENCH_DIR)/regs_before_mend
	git show $(REGS_BEFORE_MEND):rtl/top/crf_regs.sv > $(BENCH_DIR)/regs_before_mend/crf_regs.sv
	tests/bench/build.sh $(BENCH_DIR)/regs_before_mend $(BENCH_DIR)/regs_before_mend/crf_regs.sv
	bash -c 'source tests/bench/verdict.sh; bench=$(BENCH_DIR)/regs_before_mend/obj/bench; \
	  run_bench $$bench $(BENCH_DIR)/regs_before_mend/zero.log +test=reset; \
	  run_bench $$bench $(BENCH_DIR)/regs_before_mend/ones.log +test=reset +verilator+rand+reset+1' || true
	if grep -q "^BENCH FAIL" $(BENCH_DIR)/regs_before_mend/zero.log && \
	  grep -Eq "^BENCH ERROR .*(from cycle 1 after a three-cycle reset|reference: counter at .* expected 0 to 0)" \
	    $(BENCH_DIR)/regs_before_mend/zero.log && \
	  grep -q "^BENCH ERROR .*from cycle 1 after power-up" $(BENCH_DIR)/regs_before_mend/ones.log; then \
	  echo "CASE bench_reset PASS: test reset failed on the register slave of $(REGS_BEFORE_MEND)"; \
	else echo "CASE bench_reset FAIL: test reset did not fail on the register slave of $(REGS_BEFORE_MEND) as it must"; \
	  exit 1; fi

# A top whose CONTROL bit 3 no longer reaches slice 3 keeps returning cluster 3's request credits, so test registers
# must fail on them
case-bench-quiesce:
	mkdir -p $(BENCH_DIR)/quiesce_bit3
	python3 tests/cases/quiesce_bit_stuck.py rtl/top/crf_top.sv $(BENCH_DIR)/quiesce_bit3/crf_top.sv 3
	tests/bench/build.sh $(BENCH_DIR)/quiesce_bit3 $(BENCH_DIR)/quiesce_bit3/crf_top.sv
	bash -c 'source tests/bench/verdict.sh; \
	  run_bench $(BENCH_DIR)/quiesce_bit3/obj/bench $(BENCH_DIR)/quiesce_bit3/registers.log +test=registers' || true
	if grep -q "^BENCH FAIL" $(BENCH_DIR)/quiesce_bit3/registers.log && \
	  grep -q "^BENCH ERROR .*cl3_req_credit pulsed .* with CONTROL bit 3 set" $(BENCH_DIR)/quiesce_bit3/registers.log; then \
	  echo "CASE bench_quiesce PASS: test registers failed on cluster 3's credits with quiesce[3] held at 0"; \
	else echo "CASE bench_quiesce FAIL: test registers did not fail on cluster 3's credits with quiesce[3] held at 0"; \
	  exit 1; fi

# Each condition of the Latency rule, left out of the model in turn, must let a late request of its own test go unexcused
case-latency-conditions:
	tests/bench/conditions.sh $(BENCH_DIR)/conditions

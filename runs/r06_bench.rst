r06: testbench on the RTL
=========================

``signoff run signoff/crf_top.toml --only lock,design,bench`` at commit
580d239 built the bench with Verilator and ran its ten runs in about 8 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   FAIL  bench        12 of 13 items passed, 74 s
           fail run/test=atomic: BENCH FAIL: 1 errors, after: BENCH ERROR cycle 562: clusters 1 to 3 waited 52 cycles for request credits beside the hot address
   figures: bench_requests_per_ns=3.6004 bench_retired_per_ns=3.5812 bench_random_requests_per_ns=0.8922 bench_other_slices_requests_per_ns=2.7003 bench_largest_latency_requests_per_ns=3.6004 bench_beyond_latency_requests_per_ns=3.2607 bench_group_withheld_requests_per_ns=3.6004 bench_other_groups_retired_per_ns=3.1395

=============================== ================= ==========================================
run                             result            figure
=============================== ================= ==========================================
test=workload                   pass              3.6004 requests/ns, 3.5812 retired/ns
test=random (seeds 1 and 2)     pass              0.892 requests/ns
test=key_table (finding 1)      pass              2.7003 requests/ns on the other slices
test=entry_life (finding 2)     pass              3.6004 at latency 85, 3.2607 at 95 (96/106)
test=release (3, 4, 9)          pass              offsets -8 to +8 swept
test=group (5)                  pass              3.6004 accepted with one group withheld
test=atomic (6)                 fail              clusters 1 to 3 wait for request credits
test=reset (7, 8)               pass              ERROR reads 0x16 after two stray responses
test=registers                  pass
=============================== ================= ==========================================

An earlier round of the reset run held ``rst_n`` low for one cycle and saw the
fabric drive outputs in cycles 1 and 2 after reset: the reset pipeline delays
both edges of the reset by up to three cycles. The interface now requires
``rst_n`` low for at least three cycles, and the run's shortest reset is three
cycles.

``test=atomic`` fails in the same way with the hot address switched off, and
passes when the other clusters send no atomics of their own. The fabric then
takes only about 0.68 responses a cycle on each of ports 1 to 3 against about
0.88 offered, the coprocessor models hold up to 98 answers without response
credit, and the slices' 96 entries fill. The figure points at head-of-line
blocking in the response stage (``crf_rsp_in`` or ``crf_rsp_alloc``). The run
stays in as a listed miss in ``signoff/pending``. Coverage, mutants and gate
simulation were not run.

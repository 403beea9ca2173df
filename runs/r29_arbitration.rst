r29: the allocator's bound on port waits
========================================

Run r24 found that the RTL fails ``+test=arbitration`` on 6 of 12 seeds,
because a cluster's port request can wait for five grants to other sources
where rule 5 of the interface allows four. This run changes the
request allocator ``crf_xbar_alloc`` so that the bound holds. It is an RTL
change after freeze, and the r24 finding is its reason.

Cause
-----

Each source picks one destination, least recently served first, and its pick
moves on only when it is granted. In the atomic phases of the test an input
stage holds requests for its port and for the atomic unit. After a port grant
it picks the atomic unit and keeps that pick while it loses there. In those
cycles the port goes to any source that asks, also to one that the stage had
already passed, which then comes round a second time before the stage is
served again.

Change
------

An input stage now picks the atomic unit only while it is the last source
served at every port that it holds requests for. In the stage's own order the
atomic unit is moved behind every port at or behind which lies a port where
the stage is not last. The order stays total, and the order among the ports is
the one it was. The terms come from the arbiters' order bits, which the
registered match and the held order give at the start of the cycle, and they
enter the source arbiter where the order bits always did, so no gate is added
between a request and the match registers. Traffic without atomics is matched
exactly as before.

The bound and its proof are in the design review (after RTL freeze,
case 1). It needs the stage to hold requests for one port. A stage that sends
to two ports can be passed at one of them while it sends to the other, as
before the change.

Seeds of the arbitration test
-----------------------------

The bench of each version was built by ``signoff run signoff/crf_top.toml
--only lock,design,bench -j 4``, and its binary was run with the command line
of its ``run.test=arbitration.log.cmd`` and ``+seed=N`` added. Seeds 1 to 12
repeat the table of r24 cycle for cycle.

====== ================ ============================= ================ ===========
seed   cycles, before   result, before                cycles, after    result
====== ================ ============================= ================ ===========
1      5,472            pass                          5,503            pass
2      5,442            pass                          5,426            pass
3      5,458            3 errors (waits of 5, 5, 6)   5,433            pass
4      5,467            pass                          5,456            pass
5      5,481            pass                          5,476            pass
6      5,430            3 errors (waits of 5)         5,464            pass
7      5,395            4 errors (waits of 5)         5,454            pass
8      5,444            1 error (wait of 5)           5,447            pass
9      5,455            1 error (wait of 5)           5,435            pass
10     5,490            pass                          5,475            pass
11     5,446            2 errors (waits of 5)         5,451            pass
12     5,468            pass                          5,451            pass
13     5,440            pass                          5,476            pass
14     5,508            pass                          5,475            pass
15     5,450            pass                          5,441            pass
16     5,456            1 error (wait of 5)           5,490            pass
17     5,414            1 error (wait of 5)           5,456            pass
18     5,461            1 error (wait of 5)           5,509            pass
19     5,488            1 error (wait of 5)           5,451            pass
20     5,478            pass                          5,473            pass
21     5,444            1 error (wait of 5)           5,431            pass
22     5,473            1 error (wait of 5)           5,480            pass
23     5,448            2 errors (waits of 5)         5,453            pass
24     5,475            pass                          5,495            pass
====== ================ ============================= ================ ===========

After the change the worst wait in the atomic phases is 4 grants on every
seed, and 3 in the phases without atomics, as before. Every measured cycle of
every phase still has a grant on the port (1,120 grants in 1,120 cycles on
every seed, 112 of them to the atomic unit), so the port loses no cycle.

Bench and throughput
--------------------

::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 114 s
   figures: bench_requests_per_ns=3.6004 bench_retired_per_ns=3.5812 bench_cycles=3806 ...

=================================== ========= =========
figure                              before    after
=================================== ========= =========
``requests_per_ns`` (workload)      3.6004    3.6004
``retired_per_ns``                  3.5812    3.5812
``largest_latency_requests_per_ns`` 3.6004    3.6004
``group_withheld_requests_per_ns``  3.6004    3.6004
``other_clusters_requests_per_ns``  2.5311    2.5311
``random_requests_per_ns``, seed 1  0.8443    0.8738
=================================== ========= =========

The workload sends no atomics, so its matches are the same cycle for cycle.
The random figure follows the traffic, which changes with any change of the
match. On a single seed it moved both ways, by up to 0.23. Its mean over seeds
1 to 300 went from 0.9200 to 0.9144, within the spread of the seeds (about
0.07 on one seed, so about 0.006 on the difference of two means of 300).
``signoff run ... --only lock,design,bench,mutants -j 4`` passed both mutant
draws, and none of the three survivors is in the allocator.

The allocator alone
-------------------

``tests/xbar_alloc/run.sh`` builds the allocator with a random bench of its
own: queues for each stage and port, up to 31 credits per port returned after
2 to 30 cycles, atomic unit readiness and shares from flops, and issues of the
atomic unit. Half of the stages' home ports are port 0, so that all four often
meet there. Each of 8 seeds runs 200,000 cycles with every stage on one port at
a time, and again with a fifth of the requests to a second port. A wait of more
than 4 grants to other sources fails the run if the stage held requests for
one port all through it. The check was run on the allocator before the change
as well, and fails there:

================================= ==================== ==================
figure (8 seeds, 200,000 cycles)  before               after
================================= ==================== ==================
runs failed                       16 of 16             0 of 16
worst wait, one port              8 grants             4 grants
worst wait, two ports             11 grants            11 grants
port grants, one port             1,597,949            1,706,561
atomic takes, one port            768,231              692,967
port grants, two ports            2,172,462            2,335,982
atomic takes, two ports           713,634              581,530
================================= ==================== ==================

This bench offers more than the allocator can match, and atomics now wait for
a cycle in which their stage may leave its port, so the share of atomic takes
falls while the matches per cycle rise. The check is added to
``tests/run_checks.sh``.

Timing shape
------------

No flow stage was run. As a rough check of depth only, the allocator alone was
synthesized with Yosys (``synth -flatten``, ABC on the RVT SS libraries) and
timed by OpenSTA with ideal clocks, no wires and zero input delay. The worst
path from a request input to a flop was 307 ps before and 285 ps after, and
the worst flop-to-flop path 671 ps before and 667 ps after. Cell area grew from
127.6 to 133.7 um2.

Open
----

* The random test fails more often after reset. Over seeds 1 to 300 of
  ``+test=random``, the RTL before the change failed seeds 161 (a latency miss
  in cycle 40) and 162 (a counter read). After the change seeds 21, 41, 165,
  232, 281 and 290 fail, each with a latency miss in cycles 31 to 45::

     BENCH ERROR cycle 34 reference: latency: request 8000000e of cluster 2 (key hash ff1aa347, group 0, accepted in cycle 26) found its way clear but was not on port 0 in cycle 34 (n + 8), with no atomic of its cluster left to excuse the cycle

  The bench runs seeds 1 and 2, which pass. Run r31 finds the cause. A request
  that loses its n + 7 cycle at its input stage to an atomic of its cluster is
  then passed by the stage's later requests for other ports, so the
  reference's n + 8 expectation rests on no rule of the interface, and in
  seeds 41 and 161 the lost cycle is an atomic pick that another stage wins,
  which breaks the n + 7 rule itself (:doc:`r31_random_latency`). A trial that
  let only the first stage in the atomic unit's order ask for it, so that a
  stage that picks the atomic unit always gets it, failed on the same five
  seeds of 25 to 300 and on seed 21, and was dropped. A trace
  module could not be used to find the cause, because adding one changes the
  bench's traffic (r24), and seed 41 then passed.
* The bound holds for a stage with requests for one port. With requests for
  two ports, a wait of 11 grants was seen before and after the change. Rule 5
  does not say whether the stage's own sends count.
* The gate-level runs, the slice bench (the slice is unchanged) and any flow
  stage were not run. Timing of the top with the change is not known.

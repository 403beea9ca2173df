r35: the crossbar allocator for release 1.2
==========================================

Release 1.0 breaks the interface in three traced cases: a stage whose atomic
pick loses sends nothing, so a clear request misses n + 7 (seed 41 of
``+test=random``, r31); a stage that sends to two ports lets one of them be
passed 11 times (r29); and a request that has missed n + 7 is passed by its
stage's later requests without bound (r31). The first change for release 1.2
(r33) fixed the first case and added faults of its own. This run records the
change that replaces both, at commit a201c93, and its checks. The interface
states the new bounds in Waiting at the top, and the design review derives
them (changes after RTL freeze, case 3).

Cause and fix
-------------

Every one of the three cases comes from one fact: the input stage cannot tell
the request that the Latency rule covers from a request that the slice sent
in a free cycle, so it treats them alike. The stage now marks the cycles five
cycles after its cluster sent an ordinary request, from the cluster pins. An
arrival in such a cycle goes first and reads its own entry, and neither an
atomic nor a waiting request can take its cycle. Waiting requests keep the
least-recently-served order among ports. A count per port of the cycles in
which an arrival or a take passes the oldest waiting request pauses the
cluster's request credits at 8, so the marked arrivals stop after the
cluster's remaining credits and the waiting request goes in a free cycle.

The atomic offer is made from flops beside the port picks, and a waiting grant
of a stage whose atomic wins is dropped as the match is registered. The stage
offers only while it is last at its waiting ports, so such a grant is always
of a port that no other source asked for. Takes are offered only while the
atomic unit is ready and took nothing in the cycle before, when its
``take_ready`` is sure to hold, so no take is refused.

Checks
------

``signoff run signoff/crf_top.toml --only lock,design,bench -j 2``::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 141 s
   figures: bench_requests_per_ns=3.6004 bench_retired_per_ns=3.5812 bench_cycles=3806 bench_random_requests_per_ns=1.0769 ...

The random test ran on seeds 1 to 300, each seed judged by its end line. The
released RTL ran on its sign-off bench binary, the change on a wrapper build
of the same sources at -O0 whose top makes no random call (r31).

========================================= ============ ============
figure                                    release 1.0  r35
========================================= ============ ============
bench items passed                        15 of 15     15 of 15
``requests_per_ns`` (workload)            3.6004       3.6004
``random_requests_per_ns``, seed 1        0.8738       1.0769
``+test=random`` seeds 1 to 300 failed    6            0
``random_requests_per_ns``, mean of 300   0.9143       0.9109
requests checked at n + 7 (300 seeds)     35,569       95,741
cycles excused by atomics (300 seeds)     202          1
top cells after synthesis                 50,786       51,480
top cell area after synthesis             8,448.6 um2  8,540.9 um2
two-input levels to the match registers   17           17
two-input levels, deepest core register   17           18
========================================= ============ ============

The paired difference of the random mean is -0.0035, with a standard error of
0.0049 over the 300 seeds, so no change in throughput is shown. The other
figures of the bench did not move. The levels come from Yosys with ABC on
two-input gates, over the four input stages and the allocator alone. The
deepest register of the change is an input stage's single-entry flag, a path
from the stage's own flops, while the match registers stay at 17 and start at
the port lookup of the arriving request as before.

The one excused cycle is not an atomic's. In seed 34, request ``8000008b`` of
cluster 2 (accepted in cycle 225) reached the top late, because all 8 entries
of cluster 2 at the top were taken and its slice had no top link credit. The
reference excused it with an earlier atomic of the cluster. The Latency rule
does not name this case, and the design review lists it as a weakness.

``tests/xbar_alloc/run.sh`` with seeds 1 to 4 at 100,000 cycles passed 32 of
32 runs:

============== ============ ============ =========== ===========
scenario       worst wait   worst wait,  worst take  worst issue
               (counted)    no send      wait        wait
============== ============ ============ =========== ===========
random         61           8            36          4
lost_pick      61           8            37          4
two_port       55           8            35          4
passed         220          2            0           0
credits_zero   44           7            34          4
reset          53           8            35          4
atomics        0            0            1           0
streaming      87           17           45          1
============== ============ ============ =========== ===========

The bounds are 158 counted cycles plus 158 for each send of the cluster on
the port meanwhile, 50 cycles for a take and 4 grants for an issue. In
lost_pick, 962 atomic offers lost to another stage while the stage asked for
a port in the same cycle. Copies of the RTL with waiting requests ahead of
arrivals, with the credit hold tied off, or with takes offered without the
sure condition each fail the check. The bench holds the credits far more than
the top's tests do (a third of the stage cycles in random, against 1 to 3% in
the top's random seeds), because its clusters send in 90% of cycles against
coprocessors of 2 to 31 credits.

Variants that were measured on the way and not kept, on seeds 1 to 300: a
pass limit of 16 (mean 0.9037, seed 110 fails a counter read), a count that
reset only when the port had no waiting request (the holds then lasted through
the arbitration test's saturation, and it and the group test failed), and an
atomic turn per port (mean 0.9042, paired -0.0102 +- 0.0047).

Not run
-------

The gate-level runs, the bench's mutants and coverage, the slice bench (the
slice is unchanged) and any flow stage were not run, so the change's timing
and the fill of the request fences are not known. The synthesis used the tech
set-up of the main checkout's build, because ``make top-synth`` would have
regenerated it with OpenROAD. The bench's reference still holds its own n + 8
expectation after an atomic, which the interface does not state; a reference
written from Waiting at the top has not been run.

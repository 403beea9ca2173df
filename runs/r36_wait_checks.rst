r36: bench checks of the waits at the top
=========================================

The interface now states what the top's input stages must show at the pins:
the Latency rule without an atomic excuse, rule 5 as a counted wait of 158
cycles from a start cycle, and the wait of a request after a missed n + 7.
This run moves the bench's reference model onto those statements alone,
adds six directed tests and a sweep of the random test, and measures the
allocator of r35 (commit 19bad1e) and release 1.0 (f934e2a) against them.
The RTL is unchanged.

What the reference judges
-------------------------

A request is covered by the Latency rule when the pins show all of its
conditions in its cycle n + 7, and it must then be on its port in that cycle.
No cycle is excused for an atomic of its cluster, because Waiting at the top
states that no atomic takes the cycle of a marked arrival. A covered request
also gets its start cycle at n + 7, and rule 5 counts from there every cycle
in which its port has a credit (pulses up to j - 3 outnumber the sends before
j) and it is not sent. It must be sent within 158 counted cycles, plus 158 for
each send of its cluster on its port meanwhile. Atomics have no start cycle at
a port and their take is not shown, so the directed tests hold each atomic to
a deadline of 427 cycles from its acceptance, built from the stated figures:
5 slice stages, 300 cycles of Waiting requests, 2 cycles to the start, 50
take cycles that may fall every other cycle, and 20 cycles for the atomic
unit's own pipeline, which the interface does not give.

Each violation prints one line that names the rule, the request, its cluster
and the cycles::

   BENCH ERROR cycle 805 reference: Latency: request a000003e of cluster 2 (key hash 54535ede, group 2, accepted in cycle 798) was not on port 0 in cycle 805 (n + 7), which had a credit and no request of another source
   BENCH ERROR cycle 1877: rule 5: atomic 20000032 of cluster 0, accepted in cycle 99, sent in cycle 1862, 1763 cycles, bound 427 cycles

Every run ends with the number of requests that each rule judged, and with
the late requests that the Latency rule no longer covered (below).

Readings
--------

Some sentences of the interface cannot be checked at the pins as they stand.
The reference checks the reading in the last column, and says so where it
does it.

=========================================== ====================================== ===================================
sentence                                    what is missing                        reading checked
=========================================== ====================================== ===================================
every earlier ordinary request of that      stated since r40 as condition 4: sent  as stated (r40)
cluster that found its key free appears on  by cycle n + 6. Read literally, the
its port by its own cycle n + 7             old sentence lapsed until a reset
no request with the same key hash from      stated since r40 as condition 2: the   as stated (r40). Until r40 the key
that cluster is in flight                   last request on the key retired by     was free 6 cycles after its last
                                            cycle n + 5                            response, which fails seed 34
the cluster's slice has a free entry        key-table room and the entry count     margins of 2 entries and 4
                                            are not named. The reorder slot is     overflow entries, and no cover
                                            condition 3 since r40                  once the entries came within 4 of
                                                                                   the limit since the reset
no atomic of the same cluster may leave     contradicted by Waiting at the top,    no excuse: no atomic takes a
the cluster's input stage                   removed in r40                         marked cycle
plus 158 for each request of its cluster    whether an atomic that the atomic      the atomic counts, since its tag
that its port sends                         unit sends is such a request           names the cluster
start cycle of released, reorder-slot and   the slice's send is not shown          not judged by rule 5
slice-waiting requests
the atomic unit takes the oldest atomic     the take, its readiness and the        the 427-cycle deadline above, in
within 50 cycles; an issued atomic waits    unit's pipeline are not shown          the directed tests only
for at most four grants
after 8 such cycles the fabric stops        the lag from the count to              not checked beyond rule 5's bound
returning request credits                   ``clN_req_credit``
its turn as the specification gives it      a rule of the specification, not       not checked
                                            of the pins
=========================================== ====================================== ===================================

The first reading matters most. Read so that only a late request still
waiting counts, the reference failed seed 34 on the r35 allocator: request
``8000008b`` of cluster 2 (accepted in cycle 225) missed cycle 232 after
requests ``80000081``, ``80000082`` and ``80000084`` of its cluster had been
late by 11, 6 and 7 cycles and sent in cycles 227 to 231. R34 traced the same
request to its slice having no top link credit. The rule as written does not
cover it, so that reading was dropped. As written, the rule judges about 10
requests of a random seed (2,943 in 300 seeds on r35, against 18,714 under
the dropped reading). R37 traces that miss to the key instead: the response
to the request's key predecessor queued behind 7 other responses to cluster 2
at the top and reached the slice 7 cycles after the port. With the key read
from the cluster link, the conditions that r40 states judge 18,590 requests
on r35 without a miss.

Directed tests
--------------

Each test is a ``+test=`` name of the bench and is judged by the reference.
A test also fails when its case did not arise, for example when no request
missed n + 7 where it should. Tests that need the Latency rule's cover start
each round with a reset.

====================== ==================================================== ================= =====================
test                   case                                                 r35               release 1.0
====================== ==================================================== ================= =====================
``lost_atomic_pick``   atomics of cluster 2 and of 1 to 3 other clusters    pass, 315 of 315  fail, 7 of 105 rounds
                       at the atomic unit while clear requests of cluster   on time           miss n + 7
                       2 are due, 105 timings
``two_port_turns``     a head request for one port, then 8 for the other,   pass, 48 heads,   pass, longest 1
                       both ports busy, then both with 4 slow credits       longest 5 counted
``missed_then_passed`` a head misses n + 7 (no credit, then another         pass, 21 and 22   pass
                       cluster's grant), then its stage sends to ports 1    counted cycles,
                       to 3 in every cycle                                  passed by 61 and
                                                                            21
``arrival_ahead``      a released request waits at its port while marked    pass, 8 of 8      fail at n + 7
                       arrivals, some for the same port, must go first,     rounds paused the
                       also under the stage's credit hold                   credits
``streaming_atomics``  atomics of cluster 0 and of one other cluster while  pass, 276 and 15  pass
                       cluster 0 streams to ports 1 to 3                    cycles
``atomic_two_ports``   an atomic of cluster 0 while its stage waits at two  pass, 18 to 46    fail, up to 1763
                       busy ports                                           cycles            cycles
====================== ==================================================== ================= =====================

On release 1.0 the bench's own ``+test=waiting`` fails too, at n + 7 beside
waiting atomics (request ``2000002f``, cycle 568), where the old reference
excused a cycle per atomic.

Random test
-----------

``make random-sweep FIRST=1 LAST=300`` runs the seeds two at a time and
judges each by its ``BENCH`` line, since the bench exits with 0 after
``BENCH FAIL``. It lists failing seeds, seeds that judged nothing, and seeds
with late requests that the Latency rule no longer covered, and it fails if a
seed fails or gives no verdict. CI runs seeds 1 to 10 (``make
random-sweep-short``, about 1.5 minutes to build and 17 s to run).

========================================================= ============ ============
figure, seeds 1 to 300                                    release 1.0  r35
========================================================= ============ ============
seeds failed                                              0            0
requests judged at n + 7                                  2,795        2,943
counted waits judged by rule 5                            3,995        4,143
of them with counted cycles, longest                      1,177, 8     1,191, 27
seeds with late requests no longer covered (requests)     147 (242)    1 (1)
``random_requests_per_ns``, mean                          0.9143       0.9109
========================================================= ============ ============

The 147 seeds of release 1.0 are exactly the ones that the dropped reading
failed, seed 41 of r31 among them, and the one of r35 is seed 34 above. The
mean throughput of r35 is 0.0034 below the 0.9143 of release 1.0, and r35
gives the paired difference a standard error of 0.0049. The workload run
gives 3.6004 requests/ns on r35, at the goal of 3.6, and all 12 runs of the
bench pass on r35.

The bench's exit code and end line are unchanged, and sign-off still reads
them. ``signoff run signoff/crf_top.toml --only lock,design,bench -j 2`` on
r35 with the new bench gives::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 107 s
   figures: bench_requests_per_ns=3.6004 bench_retired_per_ns=3.5812 bench_cycles=3806 bench_random_requests_per_ns=1.0769 ...

Its twelve runs take 13.8 s of simulation together, within the 40 s that
sign-off allows. The directed tests are not among them, since the bench
already has the twelve runs that sign-off takes at most.

Two cases show the checks failing on bad input: ``make case-random-sweep``
(an allocator whose stage asks for a waiting port beside its arrival, built
by ``tests/cases/alloc_second_grant.py``, fails seed 1 on the reference) and
``make case-bench-directed`` (release 1.0 fails ``lost_atomic_pick`` and
``atomic_two_ports``).

Mutants
-------

Thirteen mutants of the lines that r35 changed in ``crf_xbar_alloc`` and
``crf_xbar_in`` were run with the directed tests and seeds 1 to 20. The
patches are not kept in the repository.

=============================================================== ================================================
mutant                                                          result
=============================================================== ================================================
atomic offered in a marked cycle                                survives
fresh grant reads the head of its port queue                    caught by ``arrival_ahead`` at n + 7
credit hold tied off                                            caught by ``missed_then_passed``, 360 counted
no lone offer of a starved atomic                               survives
starved atomic never ignores its ports                          survives
pass limit 200                                                  caught by ``missed_then_passed``, 213 counted
waiting port asked beside an arrival                            caught by 3 tests and 20 of 20 seeds
atomic takes not counted as passes                              survives
mark one cycle early                                            survives
take offered after a take                                       survives
fresh sends move the stage's port order                         survives
take kept beside a fresh arrival                                survives
atomic offered without its turn                                 survives
=============================================================== ================================================

Nine survive. The atomic in a marked cycle and the take beside an arrival
each remove one of two guards that keep a take off a marked arrival's cycle,
and the other guard still holds. The early mark shows only when an arrival
comes during a credit hold right after a gap in its cluster's sends, while
another request of the stage can go, which ``arrival_ahead`` does not bring
about. The other six change when an atomic is taken or which waiting port
goes first, which the pins show only through rule 5's count and the atomic
deadline, and the longest count measured anywhere is 27 against 158. A pin
check of the take, or a tighter bound in the interface, would be needed to
catch them. The sign-off configuration has no mutant section of its
own, so its draw of 30 and 20 mutants over all of the top's RTL may or may not
touch the changed lines; its mutant check was not run.

R37 keeps the thirteen patches and catches all of them with a pass order
check in the allocator check.

Not run
-------

The sign-off mutant and coverage checks, gate-level runs and the slice bench
were not run. The sweeps and directed tests ran on the -O0 build of
``tests/bench/build.sh``, with a latch model of ``ICGx5``, as r31 did. Only
seed 34 was traced. The atomic deadline is loose, and no test reads
``ATOMIC_COUNT`` to time a take.

r31: latency misses of the random test after the allocator change
==================================================================

An input stage of the crossbar holds a queue for each coprocessor port and a
queue of atomics, and passes one of them per cycle. Its choice among the
destinations that it holds requests for is least recently served, and since
r29 the atomic unit may come first only while the stage is the last source
served at its ports. Run r29 left open why ``+test=random`` then fails the
reference's latency check on 6 of seeds 1 to 300 (21, 41, 165, 232, 281 and
290) against 2 before the change (161 and 162). This run traces the failing
requests through the allocator and finds the cause. The RTL is unchanged.

Method
------

The seeds were run three ways:

* the bench binary of ``signoff run signoff/crf_top.toml --only
  lock,design,bench -j 4`` on the committed RTL, with the command line of its
  ``run.test=random,seed=1.log.cmd`` and ``+seed=N``;
* ``runs/r31_random_latency.sh``, which builds the same sources with the
  bench's Verilator options under a wrapper top ``dump_top`` and, with
  ``DUMP=1``, writes a VCD dump of each run;
* the same script with the frozen allocator, ``git show
  4dea614:rtl/top/crf_xbar_alloc.sv``, in place of the committed one.

The wrapper instantiates ``crf_tb``, copies its cycle count and calls
``$dumpfile`` and ``$dumpvars``, and it makes no random call. Its runs of
seeds 21, 41, 165, 232, 281 and 290 print the same errors, figures and cycle
counts as the sign-off bench. The sign-off bench fails the six seeds of r29,
with a mean random throughput of 0.9143 (r29 gives 0.9144), and the wrapper
build of the frozen allocator fails seeds 161 and 162 with a mean of 0.9200,
as in r29. The script models the clock gate cell ``ICGx5`` as a latch that is
open while the clock is low, which is the function of the kit's cell.

To see the allocator's view of one input stage and one port in a dump, run::

   DUMP=1 runs/r31_random_latency.sh rtl/top/crf_xbar_alloc.sv build/r31 21 21
   runs/r31_trace.py build/r31/seed21/dump.vcd 31 39 --stage 0 --port 0

The tables below come from that output.

Cycle numbers are the bench's, as the reference prints them. Cycle k after
reset in the interface's count is bench cycle k + 7. The allocator finds in
cycle k the match that it registers for cycle k + 1, and the request then
shows on the coprocessor port in cycle k + 2. A request accepted in cycle n is
on the top link in cycle n + 5, so the match of cycle n + 5 decides whether it
makes n + 7.

Traced cycles
-------------

**Seed 21**, request ``0000000c`` of cluster 0, accepted in cycle 28 for port
0, on the top link in cycle 33. Atomic ``00000005`` (accepted in cycle 19) is
in stage 0's atomic queue.

====== ================= ============ ============ ============ =================================
match  stage 0 holds     stage 0      port 0       atomic unit  port 0 two cycles later
cycle  requests for      asks for     granted to   granted to
====== ================= ============ ============ ============ =================================
33     port 0, atomic    atomic unit  none         stage 0      35 (n + 7), idle
34     ports 0 and 3     port 3       none         stage 2      36 (n + 8), idle, reported
35     ports 0 and 1     port 1       stage 1      none         37, ``4000000e`` of cluster 1
36     port 0            port 0       stage 3      none         38, ``c000000f`` of cluster 3
37     ports 0 and 2     port 0       stage 0      none         39 (n + 11), ``0000000c``
====== ================= ============ ============ ============ =================================

In cycle 33 stage 0 is the last source served at port 0, because its match
there in cycle 31 (``0000000a``) is the latest. The atomic unit may therefore
go first, and it takes the atomic. In cycle 34 the stage has served port 3
longer ago than port 0, so the later request ``0000000d`` (accepted in cycle
29) for port 3 goes first, and in cycle 35 the later ``0000000e`` for port 1.
In cycle 36 the stage asks for port 0 at last but is now behind stage 3
there. Port 0 had a credit in each of these cycles.

**Seed 41**, request ``8000000e`` of cluster 2, accepted in cycle 26 for port
0, on the top link in cycle 31, which is the error that r29 quotes. Atomic
``8000000c`` (accepted in cycle 24) is in stage 2's atomic queue.

====== ================= ============ ============ ============ =================================
match  stage 2 holds     stage 2      port 0       atomic unit  port 0 two cycles later
cycle  requests for      asks for     granted to   granted to
====== ================= ============ ============ ============ =================================
31     port 0, atomic    atomic unit  none         stage 0      33 (n + 7), idle
32     ports 0 and 1     port 1       none         none         34 (n + 8), idle, reported
33     port 0, atomic    atomic unit  none         stage 2      35, idle
34     ports 0 and 2     port 2       stage 3      none         36, ``c000000c`` of cluster 3
35     ports 0 and 2     port 2       stage 0      none         37, ``0000000d`` of cluster 0
36     ports 0 and 1     port 0       stage 2      stage 0      38 (n + 12), ``8000000e``
====== ================= ============ ============ ============ =================================

In cycle 31 stage 2 asks for the atomic unit and loses it to stage 0's atomic,
so nothing leaves stage 2 and port 0 stays idle in cycle 33. In cycle 32 the
stage is not last at port 1, so port 1 stays ahead of the atomic unit, and it
is ahead of port 0 in the stage's order, so the later request ``8000000f``
(accepted in cycle 27) goes first. The atomic leaves in cycle 34.

The other four seeds of the change follow seed 21. In each the atomic of the
cluster left the input stage in the request's n + 7 cycle, and in its n + 8
cycle the stage sent a later request of the same cluster to another port.
Seed 161 of the frozen allocator follows seed 41. Its request ``80000010`` of
cluster 2 lost cycle 37 (n + 7) to an atomic pick that stage 1 won at the
atomic unit. In its next three match cycles stage 2 asked for later requests
for port 1 (twice) and port 3, and the reference reported n + 10.

===== ============= ================================= =====================================
seed  allocator     match cycle for n + 7             match cycle for n + 8, the stage asks
===== ============= ================================= =====================================
21    r29           the atomic leaves the stage       port 3, for a later request
41    r29           the atomic pick loses, nothing    port 1, for a later request
                    leaves
165   r29           the atomic leaves the stage       port 2, for a later request
232   r29           the atomic leaves the stage       port 1, for a later request
281   r29           the atomic leaves the stage       port 0, for a later request
290   r29           the atomic leaves the stage       port 3, for a later request
161   frozen        the atomic pick loses, nothing    port 1, for a later request
                    leaves
===== ============= ================================= =====================================

Cause
-----

Every reported miss is at n + 8 or later, and no rule of the interface gives
that bound. Its Latency section promises n + 7 only when no atomic of the same
cluster leaves the input stage in the cycle in which the request would win its
port. The reference cannot see that cycle, so it lets each earlier atomic of
the cluster excuse one cycle and then expects the request at n + 8. Once a
request has missed its cycle at the input stage, it competes with the stage's
later requests for other ports, and the stage chooses among its ports by least
recently served, not by age. The stage has just been served at the request's
port, which is why the atomic could go first, so a later request for a port
served longer ago wins the stage's choice. Rule 5 bounds the wait against
other sources at the port and does not count the stage's own sends, as r29
noted. The reported misses therefore rest on an expectation of the reference
that the interface does not state, in cycle n + 8 (cycle 36 of seed 21). In
five of the six seeds nothing else is wrong.

Seed 41 also shows the design breaking the Latency rule, in cycle 33 (n + 7).
Port 0 had a credit and no other grant, no earlier clear request of cluster 2
was waiting, and no atomic of cluster 2 left stage 2, yet the request was not
on the port. The stage asked for the atomic unit and lost it to another
stage, and a source that loses its pick has no second choice in that cycle.
The reference spent the atomic's excuse on that cycle, so the error names
cycle 34 instead. The frozen allocator breaks the rule the same way in seed
161, cycle 37.

The orders were no longer in their reset state in these cycles, and every
port involved had a credit, so neither is a cause. The change makes the first
step more frequent. Over seeds 1 to 300 the reference excused 202 cycles by
atomics with the change against 62 without it (124 and 42 seeds with any
excuse), while 35,569 and 30,592 requests were checked at n + 7. The misses
grow with the excuses, 6 in 202 against 1 in 62. The traces suggest why the
excuses rise. The stage may now take its atomic only while it is last at its
port. In all five traces of the change with an atomic that left, it left one
or two match cycles after the stage's own grant at that port, in the match
cycle of the stage's next request for the same port.

Candidate fix
-------------

The trial let each input stage choose among its ports by the age of their
queue heads, oldest first, instead of by least recently served. The stage's
age order already records which entry was written first, and the six pair
bits of the next heads replaced the order bits among ports in the stage's
source arbiter and in the r29 terms. In ``crf_xbar_alloc`` the trial reads::

   assign order[a] = {ahead[a][9:6] | ~atomic_may_lead[a], port_older_next[a]};

``port_older_next[s]`` comes from the age order of input stage s, whose
``crf_age_order`` compares its queues' next heads, and replaces ``ahead[s]``
among ports in the terms ``clear[e]`` as well. The trial was not committed. It
was measured as follows:

================================================= ========== ========== ==========
figure                                            frozen     committed  trial
================================================= ========== ========== ==========
``+test=random`` seeds 1 to 300 failed            2          6          3
of them, latency misses at n + 7                  0          0          2
requests checked at n + 7 (300 seeds)             30,592     35,569     12,956
cycles excused by atomics (300 seeds)             62         202        102
``random_requests_per_ns``, mean of 300 seeds     0.9200     0.9143     0.9085
``random_requests_per_ns``, seed 1                0.8443     0.8738     0.8562
``requests_per_ns`` (workload)                    not run    3.6004     3.6004
bench items passed                                not run    15 of 15   14 of 15
``+test=arbitration`` seeds 1 to 24 failed        13 (r29)   0 (r29)    0
================================================= ========== ========== ==========

The trial fails seeds 58, 185 and 242. Seeds 58 and 185 fail at n + 7. In seed
58 (cycle 70) an older request for port 3 that had found its key in flight,
and so waited for a free cycle, now goes ahead of the clear request for port
1. The Latency section rules out that delay. Seeds 185 and 242 were not
traced. The bench's ``+test=group`` fails with 3 errors (``6 waiting atomics
were not on entries 16 to 31`` and two like it), whose cause was not traced.
The age order therefore moves the misses rather than removing them, and it is
not proposed. A fix would have to send the oldest clear request first while
keeping released requests and atomics behind clear ones, and let a stage whose
atomic pick loses fall back to its port in the same cycle. Either way the
interface needs a statement of what a request may wait for once it has missed
n + 7.

Not run
-------

The gate-level runs, the slice bench and any flow stage were not run, and the
trial was neither timed nor checked with ``tests/xbar_alloc/run.sh``, which
does not drive the trial's new allocator input. Only the failing seeds named
above were traced, seed 58 of the trial among them. The frozen allocator's
figures come from the wrapper build, whose C++ is compiled without
optimization, and its bench items and workload figure were not run again. The
bench's checks were not changed, so the six seeds of the committed RTL stay
listed misses.

r40: when the Latency rule covers a cluster again
=================================================

The Latency rule covered a request only while every earlier ordinary request
of its cluster that found its key free had reached its port by its own cycle
n + 7. Read as written, one late request ended the cover until the next reset,
so the random test judged about 10 requests a seed at n + 7 and release 1.0
passed it (r36). This run derives from the slice's request path how long a
late request holds the later ones back, states it in the interface with the
key and the two waits in the slice that the top cannot shorten, and moves the
reference model onto exactly those conditions. The RTL is unchanged: the
allocator of r35 and release 1.0's top (f934e2a) were measured.

The reading
-----------

The slice passes its new requests through S1, S2 and its first ready queue in
order, one per cycle, and sends one to the top only with one of its 8 top
link credits. A request of cycle n leaves the slice in n + 3 when it enters an
empty queue and a credit is there, and it then reaches its port in n + 7 unless
its port has no credit or another source wins it. An earlier request that is
still in the slice in cycle n + 2 cannot be sent before n + 7, so every earlier
request sent by n + 6 has left the slice in time (condition 4). A credit freed
by a send in cycle s can be used by the slice in s + 2, so the credits at n + 3
are short only when 8 requests accepted before n are still unsent at the end
of n + 1 (condition 5). A request whose thread group has no free reorder slot
waits in the slice (condition 3, the reference's margin of 2 slots, now
stated).

The first reading of r36, in which only a late request still waiting counts,
failed seed 34 on r35. The trace shows that the cause is the key, not a late
request or the top link credits that r35 and r36 named:

========= ====================================================================
cycle     cluster 2, request ``8000008b`` (accepted in 225, port 3)
========= ====================================================================
214-219   8 responses to cluster 2 accepted on the ports, the last one (tag
          ``010a``, entry 10) the response to the request's key predecessor
          in 219
226       entry 10 reaches the slice (``tl_rsp_valid``), 7 cycles after the
          port instead of 2, because the slice takes one response per cycle
227       the request is in S2 and hits the live key (``s2_hit`` 1,
          ``s2_wins`` 0), so it parks. The slice holds 1 to 3 top link
          credits and its first queue is empty
228       R2 of entry 10 releases it to the second queue
232, 236  it leaves the slice and is sent, 4 cycles late
========= ====================================================================

A key is in flight until its slice has processed the last response on it,
and responses queue at the top, so the cycle at the port does not bound it.
The interface now reads the key from the cluster link: a response is
processed at least three cycles before it retires, and a request in S2 in
cycle n + 2 sees a release of the same cycle, so a key whose last request
retired by cycle n + 5 is free. With the old reading (free from 6 cycles
after the response at the port) the reference fails seed 34 on r35 with the
line of r36; with the retirement read one cycle later (n + 6) seeds 1 to 300
still pass and judge one request more, so the random test does not reach that
edge.

Results
-------

Seeds 1 to 300 of ``+test=random`` (``make random-sweep`` and
``tests/bench/sweep.sh`` on a bench built from f934e2a's ``rtl/top`` in
``build/bench/release_1_0``)::

   sweep: ordinary requests at n + 7: 18590 judged, 679542 not covered
   sweep: 0 of 300 seeds failed
   sweep: ordinary requests at n + 7: 7569 judged, 693519 not covered
   sweep: 147 of 300 seeds failed: 6 7 10 11 13 14 16 19 20 21 ...

============================================== ============ ============
figure, seeds 1 to 300                         release 1.0  r35
============================================== ============ ============
seeds failed                                   147          0
requests judged at n + 7                       7,569        18,590
of them missed                                 239          0
not covered: key in flight                     129,268      128,957
not covered: no room in the slice              448,477      426,705
not covered: earlier request unsent in n + 6   111,897      116,032
not covered: 8 requests pending (condition 5)  5            36
not covered: port without credit or taken      3,872        7,812
counted waits judged by rule 5, longest        11,441, 11   26,402, 29
``random_requests_per_ns``, mean               0.9143       0.9109
============================================== ============ ============

The sweep now ends with the requests judged and not covered, in place of the
seeds with late requests that the old reading no longer covered.

The counts of other readings on r35 come from a dump of the same 300 seeds:
the literal reading judges 2,943 requests, the reading of r36 that counts only
waiting late requests 18,714 (fails seed 34), the stated conditions with the
old key reading 18,692 (fails seed 34), and the stated conditions without
condition 4 judge 61,126 with no miss. Condition 4 stays, because a backlog of
one or two requests in the first queue under full rate meets condition 5 and
is late. The sweep does not bring that case about.

The 239 misses of release 1.0 were traced at its allocator (the stage's pick
in cycle n + 5 and the registered match of n + 6):

=========================================================== ====== =====
cause in cycle n + 6                                        misses seeds
=========================================================== ====== =====
the stage's atomic is taken in the request's cycle          145    112
the stage sends an older request of the same port           41     35
the stage asks for another port for a waiting request and
loses it, so it sends nothing                               26     24
the stage's atomic pick loses to another stage, so it sends
nothing (seed 41 of r31 among them)                         14     13
the stage sends a waiting request of another port           13     12
=========================================================== ====== =====

Every one is a case that r35 removed: the old rule excused the first, and the
others are the lost atomic pick and the port order of release 1.0 (r29, r31).
No miss and no other failure arose on r35, so there is no allocator fault to
report.

The directed tests give the same verdicts as in r36. On r35 all six pass (and
the bench's own tests ``workload``, ``key_table``, ``entry_life``,
``release``, ``group``, ``atomic``, ``reset``, ``registers``, ``waiting`` and
``arbitration`` pass with the new reference). On release 1.0
``lost_atomic_pick`` (7 of 308 judged requests missed), ``arrival_ahead``,
``atomic_two_ports`` and ``waiting`` fail, and ``two_port_turns``,
``missed_then_passed`` and ``streaming_atomics`` pass.

Not run
-------

The reading of "a free entry" is unchanged: margins of 2 entries and 4
overflow entries, and no cover after the entry count came within 4 of the
limit once since the reset. It excludes most requests (426,705 of 679,542 on
r35) and is not derived from the slice. Condition 5 excluded only 36 requests
that nothing else excluded, so its bound of 8 is derived but not measured at
its edge. Sign-off's bench, mutant and coverage checks, gate-level runs and the
allocator's own check were not run, and ``eco/crf_top_alloc/allocator.patch``
does not yet hold this change. The sweeps ran on the -O0 build of
``tests/bench/build.sh``.

r11: directed tests of the second review
========================================

The bench gained a directed test for each finding of the second design review,
and tests aimed at the survivors of the first mutant run (run r08). The new
tests go into the runs where they fit, and two runs are new, so the bench now
has twelve runs.

================= ==================================================================
run               added
================= ==================================================================
``waiting``       new. A released dependent behind a new key in every cycle
                  (finding 1), and 24 atomics to one address ahead of 80 ordinary
                  requests (finding 3)
``release``       overflow keys repeated at every offset from -8 to +8 cycles around
                  their only request's response, both ways of the set held live by
                  a slow port (finding 2)
``reset``         the clusters keep sending into the three-cycle reset (finding 4)
``key_table``     16 pairs of different keys with one CRC-32 on every cluster; a set
                  whose way 0 frees under a live way 1 and an overflow key, then the
                  same keys once their chains have ended; a full overflow table on
                  every slice with six more keys and their repeats
``group``         late reorder slots for parked repeats whose keys are still in
                  flight, and for new keys queued behind each other, across slice
                  entries 32 to 95; late slots on entries 80 to 95 in the cycles
                  in which dependents are released
``arbitration``   new. All four clusters on one port at a time, with and without
                  atomics, and the wait of each cluster counted in grants
================= ==================================================================

The reference model lets no request that found its key in flight excuse a
later request from the n + 7 latency. An atomic of another cluster or of the
atomic unit that takes the port in the due cycle is seen on the port and
excuses that cycle. An atomic of the same cluster that leaves the input stage
for the atomic unit is not seen at the pins, so the check allows one cycle for
each atomic of the cluster that was accepted earlier and has not yet reached a
port, and spends each such atomic once. This follows the Latency section of the
interface. The model also names a request or response from before a reset when
one comes out after it.

For finding 4 the existing checks were already in place, and the run now
drives traffic into the reset. The cluster and coprocessor models check that
the fabric drives no valid and no credit from the cycle after the first edge
that samples ``rst_n`` low through cycle 3, that the first credit comes in
cycle 4 and eight follow one per cycle, and that the fabric never sends
without a credit of theirs or returns more credits than its buffers. The
reference model reports any request or response from before the reset.

Bench before the fix
--------------------

``signoff run signoff/crf_top.toml --only design,bench`` at commit 4013201. The
twelve runs take 11.9 s together::

   PASS  design       14 of 14 items passed, 9 s
   FAIL  bench        13 of 15 items passed, 98 s
           fail run/test=atomic: BENCH FAIL: 1 errors, after: BENCH ERROR cycle 23 reference: latency: request c0000004 of cluster 3 (key hash 69c0db14, group 4, accepted in cycle 16) found its way clear but was not on port 2 in cycle 23 (n + 7)
           fail run/test=waiting: BENCH FAIL: 6 errors, after: BENCH ERROR cycle 388: released dependent B is still in the slice 309 cycles after A's response, beyond the waiting bound of 300 cycles

================= ======== ==========================================================
run               result   note
================= ======== ==========================================================
test=workload     pass     3.6004 requests/ns, unchanged
test=random       pass     seeds 1 and 2
test=key_table    pass     STALL_COUNT 126 on every slice with a full overflow table
test=entry_life   pass     3.6004 at latency 85, 3.2607 at 95, unchanged
test=release      pass     17 of 17 swept keys in the overflow table on each cluster
test=group        pass     508 released dependents
test=atomic       fail     an atomic delays an ordinary request by one cycle
test=reset        pass     three-cycle reset with 705 requests outstanding
test=registers    pass
test=waiting      fail     findings 1 and 3
test=arbitration  pass     at most 3 other grants without atomics, 4 with them
================= ======== ==========================================================

``test=waiting`` fails on both findings, as expected before the fix::

   waiting: A answered in cycle 79, B must reach its port by cycle 387
   BENCH ERROR cycle 388: released dependent B is still in the slice 309 cycles after A's response, beyond the waiting bound of 300 cycles
   waiting: 731 new requests checked at n + 7 meanwhile, longest gap in cl0_req_credit 0 cycles
   BENCH ERROR cycle 811: released dependent B never left while cluster 0 kept sending, 732 cycles after A's response
   BENCH ERROR cycle 811: cl0_req_credit never paused while released dependent B waited behind new requests
   waiting: B reached its port in cycle 818, after cluster 0 stopped sending in cycle 811
   waiting: 77 of 80 ordinary requests beside waiting atomics missed n + 7
   BENCH ERROR cycle 1886: 77 of 80 ordinary requests missed n + 7 behind atomics without an atomic credit, the first of them request 0 after 188 cycles

``test=atomic`` now fails as well. Cluster 3 sends an atomic in cycle 12
with an atomic credit in hand, and its ordinary request of cycle 16 reaches
port 2 one cycle late::

   BENCH ERROR cycle 23 reference: latency: request c0000004 of cluster 3 (key hash 69c0db14, group 4, accepted in cycle 16) found its way clear but was not on port 2 in cycle 23 (n + 7)
     cluster 3 request c0000000: atomic 1 port 0 accepted 12 sent -1
     cluster 3 request c0000003: atomic 0 port 1 accepted 15 sent 22
     cluster 3 request c0000004: atomic 0 port 2 accepted 16 sent -1

The interface says that atomics never delay a request whose way is clear, so
the run stays failing until the fix lands. The run passed before only because
the old latency check let any earlier atomic excuse the delay.

Mutants
-------

A mutant check needs every run to pass with no mutant on. It was therefore run
on a copy of the project at commit 4013201 in which ``test=waiting`` was left
out and the latency check let earlier atomics excuse a delay, as before
(``signoff run signoff/crf_top.toml --only mutants -j 2``, 1118 s). The draw is
the same as in run r08, because no RTL has changed since::

   PASS  mutants      2 of 2 items passed, 1118 s

========================= ========== ========== ==========
draw                      bar        r08        r11
========================= ========== ========== ==========
all modules               26 of 30   26         27
control logic             14 of 20   16         20
========================= ========== ========== ==========

========= ========================================== ========= ===================================
mutant    place                                      r11       test
========= ========================================== ========= ===================================
0         ``crf_entry_pool.sv:244``, slice 2 entry   caught    ``test=group``, parked repeats on
          54                                                   late slots
4         ``crf_arbiter.sv:45``, port 2              survived  ``test=arbitration``
18        ``crf_crc32.sv:40``, slice 3               survived  ``test=key_table``, same-hash pairs
29        ``crf_age_order.sv:37``, response stage    survived  none
          of port 1
94        ``crf_order_table.sv:227``, slice 0        caught    ``test=key_table``, the freed way
100       ``crf_order_table.sv:211``, slice 2        caught    ``test=release``, overflow sweep
103       ``crf_order_table.sv:230``, slice 2        caught    ``test=key_table``, full overflow
                                                               table on every slice
106       ``crf_ready_queue.sv:199``, slice 2 link   caught    ``test=group``, late slots in the
          93                                                   cycles of releases
========= ========================================== ========= ===================================

Each mutant sits in one instance, so a test has to reach that slice, port or
entry. At commit 3748367, with the tests on fewer slices, ports and entries,
only mutant 100 was caught, at commit 31742e6 mutants 94 and 103 as well, and
at commit 05baa10 mutant 0. Mutant 106 needs a late slot granted to entry 93
in the same cycle as a dependent's release, because the slotted entry's link
then points to the released one.

Three survive:

* Mutant 18 inverts a constant 0 at one input of the XOR tree of one CRC bit,
  so that bit of the hash is inverted for every key. All equal hashes stay
  equal and all different ones stay different, and the sets are only
  renumbered. No input can show it at the pins, and the same-hash pairs pass
  with it on. The note of run r08 that a test through the set would catch it
  does not hold.
* Mutant 4 changes when port 2's arbiter moves one pair's priority bit. The
  fairness check, with all four clusters on port 2 and with atomics added,
  gives the same grant counts and the same longest wait with the mutant on.
  No traffic pattern has been found in which it breaks the bound of rule 5,
  and the order among sources is otherwise free.
* Mutant 29 makes one entry of port 1's response buffer never older than
  another. That only changes the order in which two queued responses for
  one slice reach it. The interface gives a lower bound on the response
  latency but no upper one, so no pin check can fail.

The ready queue's RTL will change with the fix of finding 3, so mutant 106 and
its test may move apart.

Bench on the fixed RTL
----------------------

The fixed slice has three ready queues and bounds the wait of their heads. The
bench was run with ``signoff run signoff/crf_top.toml --only design,bench -j 2``
at commit d8d8ae9. The twelve runs take 14.6 s together::

   PASS  design       14 of 14 items passed, 13 s
   FAIL  bench        14 of 15 items passed, 137 s
           fail run/test=waiting: BENCH FAIL: 1 errors, after: BENCH ERROR cycle 1447: 2 cycles of delay behind atomics without an atomic credit are not explained, the first of them request 77 in cycle 833

================= ======== ==========================================================
run               result   note
================= ======== ==========================================================
test=workload     pass     3.6004 requests/ns, 3.5812 retired/ns, 13224 at n + 7
test=random       pass     seeds 1 and 2, 0.8443 and 0.9818 requests/ns
test=key_table    pass     STALL_COUNT 126 on every slice with a full overflow table
test=entry_life   pass     3.6004 at latency 85, 3.2607 at 95
test=release      pass     1778 requests at n + 7 after a released dependent
test=group        pass     508 released dependents
test=atomic       pass     1449 requests at n + 7, no cycle excused by an atomic
test=reset        pass     three-cycle reset with 694 requests outstanding
test=registers    pass     slice 1 returned 8 owed credits after quiesce
test=waiting      fail     released dependent passes, atomics case fails
test=arbitration  pass     at most 3 other grants without atomics, 4 with them
================= ======== ==========================================================

The slice's own bench (``signoff/crf_slice.toml``, the ten runs without
``waiting`` and ``arbitration``) passes at commit c970b80, with 13 of 13
items in 144 s.

The ``test=atomic`` failure of the first bench is gone, and no request of
that run needed an excuse by an atomic.

The released dependent of ``test=waiting`` now passes every check that had
never seen a passing design::

   waiting: A answered in cycle 79, B must reach its port by cycle 387
   waiting: cl0_req_credit paused in cycles 341 to 346, 258 cycles after B's release
   waiting: B reached its port in cycle 349, 270 cycles after A's response
   waiting: 284 new requests checked at n + 7 meanwhile, longest gap in cl0_req_credit 6 cycles

The atomics case fails. Cluster 0 sends 24 atomics to one address in cycles
480 to 503 and then two bursts of 40 ordinary requests, one per cycle, in
cycles 540 to 579 and 780 to 819, to ports 2 and 3. The atomics go to port 1,
and no other cluster sends. Requests 0 and 1 of the first burst are on time,
request 2 appears one cycle late, and from there on the delay grows by one cycle
every third request, up to n + 20 for request 39. The second burst starts on
time with ten requests and ends at n + 18. The order of the requests is kept.

The first version of the case demanded n + 7 of all 80 requests. It now
allows each request to be as late as the request before it, since it cannot
pass it, and needs an explanation for every further cycle. Such a cycle is
explained when the port has no credit in it, or by one atomic of cluster 0
that was accepted earlier and has not yet reached a port, and each atomic is
spent once. The Latency section of the interface covers no request behind a
late one, so this count rests on the Waiting requests section instead, by
which an atomic that waits for an atomic credit never holds back an ordinary
request. The reference model applies the excuse to the requests that its own
check covers. It excuses requests 2 and 50 by one cycle each and counts the 66
behind them as not covered, because an earlier request was late.

============================================== ============ ============
atomics case                                   first check  this check
============================================== ============ ============
requests later than n + 7                      68 of 80     68 of 80
late cycles beyond the request before          not counted  24
explained by an atomic still on its way        none         22
explained by a port without credit             none         0
unexplained                                    68 requests  2 cycles
============================================== ============ ============

The two unexplained cycles::

   waiting: request 77 (20000067), accepted in cycle 817, was not on port 3 in cycle 833 and no atomic of cluster 0 was left to excuse it
   waiting: request 79 (20000069), accepted in cycle 819, was not on port 3 in cycle 836 and no atomic of cluster 0 was left to excuse it

The count of 22 is generous, because the pins do not show when an atomic
leaves the input stage, and every atomic from 2 to 23 is charged to one cycle.
``ATOMIC_COUNT``, which counts the atomics that the atomic unit takes, rose by
only one around each burst::

   waiting: ATOMIC_COUNT rose by 1 in cycles 535 to 605 and by 1 in cycles 775 to 845

So at most two of the 24 late cycles can come from an atomic leaving the input
stage. The other cycles are real misses of the bound. The steady step of one
cycle in three suggests that the slice still gives a cycle to its waiting
requests while the atomics among them have no atomic credit, but this has not
been traced in the RTL. The run stays failing until the slice is fixed.

Mutants on the fixed RTL
------------------------

The top's mutant check was not run on the fixed RTL, since it needs every run
to pass with no mutant on and ``test=waiting`` fails. The draw of run r11 above
was made on the ready queue before the fix, so the top's survivors on the fixed
RTL, and whether mutant 106 is still caught, are not known.

The slice's own mutant check could run, because its ten runs pass
(``signoff run signoff/crf_slice.toml --only mutants -j 2``, 684 s). Its bench
lacks ``waiting`` and ``arbitration``::

   FAIL  mutants      1 of 2 items passed, 684 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

========================= ========== ==========
slice draw                bar        caught
========================= ========== ==========
all modules               26 of 30   25
control logic             14 of 20   14
========================= ========== ==========

========= ============================================ =============================================
mutant    place                                        change
========= ============================================ =============================================
1         ``crf_order_table.sv:249``, set 52           set claim stuck at 1
4         ``crf_entry_pool.sv:259``, entry 38          held release stuck at 0
7         ``crf_issue.sv:96``                          bit 2 of the wait counter's increment stuck at 0
9         ``crf_crc32.sv:40``                          CRC bit 20 stuck at 0
28        ``crf_entry_pool.sv:256``, entry 58          ``s2_wins`` stuck at 0 in the next pointer hold
91        ``crf_ready_queue.sv:289``, link 27          ``staged_valid`` stuck at 1 in the staged hit
92, 104   ``crf_issue.sv:100``                         ``!atomic_wait[8]`` stuck at 0
108       ``crf_slice.sv:395``                         ``!s1_valid`` stuck at 1 in ``evt_idle``
109       ``crf_order_table.sv:204``                   ``s2_valid`` stuck at 1 in the tail select
110       ``crf_issue.sv:110``                         ``atomic_turn`` stuck at 1
========= ============================================ =============================================

Mutants 7, 92, 104 and 110 sit in the wait counter and the atomic turn of the
issue stage. ``test=waiting`` aims at that logic and the slice's bench does not
run it, so the top's check may catch them. The others are not yet answered by a
test.

Not checked: the top's mutant check on the fixed RTL. The latency check of the
reference model treats an earlier ordinary request of the cluster as late only
while it is still on its way or is sent in the same cycle. A request behind one
that was late and has already left is still checked, which is stricter than the
interface, and no run has failed on it.

Tests for the slice's survivors
-------------------------------

The slice's mutant check was run again once ``waiting`` and ``arbitration``
were part of its bench (``signoff run signoff/crf_slice.toml --only mutants -j
3``, 515 s). It passed the bar for all modules but not for control logic::

   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Mutants 4 and 7 were caught by then, 7 by ``test=waiting`` and 4 only by
``test=random +seed=2``. Mutant 97 (``crf_rob.sv:152``) was proved to change
no output and was replaced by mutant 99. New tests were then added to the
existing runs, so the bench keeps its twelve runs.

======================= ===============================================================
run                     added
======================= ===============================================================
``key_table``           right after reset, one key in each of the 128 sets of slice 0,
                        one set then takes way 1, and every key comes again and must
                        reach its port at n + 7; 32 pairs of keys per cluster whose
                        CRC-32 differ in one bit, each second key at n + 7
``waiting``             one atomic with its atomic credit behind a new request in
                        every cycle, which must reach its port within the waiting bound
                        after a pause on ``cl0_req_credit``; a released dependent and
                        three released atomics behind a burst of 60 new requests, where
                        the dependent may wait for one atomic at most
``atomic``              ``mixed_class_release`` and ``atomic_intake_release`` of the
                        protocol models guide, with ``ATOMIC_COUNT`` read after each
                        offset
``registers``           ``STATUS`` read in every cycle while B arrives 0 to 3 cycles
                        before A retires, where bit 0 must stay 0
======================= ===============================================================

The passed atomic first left after 135 cycles without any pause. The new
requests went to all eight thread groups, so group 0 filled up behind the
atomic and the slice stalled, which gave the atomic a free cycle. The new
requests now avoid the atomic's group, as they do for the released dependent.

The top's bench passes all twelve runs with the new tests
(``signoff run signoff/crf_top.toml --only design,bench -j 3``). The runs
take 15.6 s together, against 15.4 s before, and the new waiting tests
report::

   waiting: cl0_req_credit paused in cycles 1710 to 1720, 261 cycles after the atomic was accepted
   waiting: the atomic reached its port 281 cycles after it was accepted
   waiting: the burst's last request reached its port in cycle 1895, the dependent in cycle 1896

With all of them in, the slice's mutant check passes (442 s):

========================= ========== ========== ==========
slice draw                bar        before     after
========================= ========== ========== ==========
all modules               26 of 30   27         29
control logic             14 of 20   13         17
========================= ========== ========== ==========

========= ============================================ ================
mutant    place                                        caught by
========= ============================================ ================
1         ``crf_order_table.sv:249``, set 52           ``key_table``
9         ``crf_crc32.sv:40``, CRC bit 20              ``key_table``
92, 104   ``crf_issue.sv:100``, atomic wait count      ``waiting``
108       ``crf_slice.sv:395``, ``evt_idle``           ``registers``
110       ``crf_issue.sv:110``, ``atomic_turn``        ``waiting``
========= ============================================ ================

Four mutants survive:

* Mutant 28 (``crf_entry_pool.sv:256``, entry 58) sets the next-valid bit of
  an entry that R2 frees in the cycle in which S2 wins against it. The bit is
  cleared when the entry is next taken in S2 and is read only when R2 acts on
  an entry in flight. By the RTL, no input can show it at the pins, but the
  proof did not finish within its minute.
* Mutant 91 (``crf_ready_queue.sv:289``, link 27) rewrites the link of entry
  27 in every cycle while the last staged atomic was entry 27. It shows only
  when entry 27 is reused before the next atomic and pops from a queue with a
  request behind it, which needs 27 entries held and a backlog in the queue.
  No run builds that case yet.
* Mutant 99 (``crf_ready_queue.sv:288``, link 14) loses the link of entry 14
  when it gets a late slot in the cycle in which a dependent is released into
  the same queue. ``test=group`` builds this case on entries 80 to 95 only.
* Mutant 109 (``crf_order_table.sv:204``) selects a tail while S2 is empty,
  from the hit of the last request in S2. Right after a hit this links the
  same request to the same tail again. Whether a later cycle can link a
  stale entry to a live tail has not been traced, so it stays open.

Mutant 4 is caught by a random run alone, so a change of seed may let it
survive again.

Landing checks at commit 9c8c29f
--------------------------------

``make test THREADS=4`` in a fresh clone passed all eight checks in 26
minutes. Its function checks give the figures below.

======================= ==================================== ==========================
level                   mutants caught (all, control)         coverage (lines, branches)
======================= ==================================== ==========================
top                     26 of 30, 19 of 20                    97.5%, 98.2%
slice                   29 of 30, 17 of 20                    100%, 100%
======================= ==================================== ==========================

Survivors of the top's draw: 6 (bit 1 of slice 0's atomic wait count), 14
(port 2's response arbiter order), 18 (one CRC bit inverted for every key,
which only renumbers the sets), 27 (the successor's atomic bit of slice 3,
entry 45) and 93 (the link clock enable of a staged atomic, slice 1, entry
35). Survivors of the slice's draw: 28, 91, 99 and 109, as above. The top's
draw passes its bar of 26 with no margin.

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

The reference model now lets neither an atomic nor a request that found its
key in flight excuse a later request from the n + 7 latency, as the Latency
section of the interface states. It also names a request or response from
before a reset when one comes out after it.

For finding 4 the existing checks were already in place, and the run now
drives traffic into the reset. The cluster and coprocessor models check that
the fabric drives no valid and no credit from the cycle after the first edge
that samples ``rst_n`` low through cycle 3, that the first credit comes in
cycle 4 and eight follow one per cycle, and that the fabric never sends
without a credit of theirs or returns more credits than its buffers. The
reference model reports any request or response from before the reset.

Bench
-----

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

Not checked: the bench on the fixed RTL, because the fix is not in. The
waiting run's credit-pause checks (the pause starts no earlier than 256 cycles
after A's response, ends within a few cycles of B reaching its port, and is
followed by eight credits one per cycle) have therefore never seen a passing
design. The atomic test of the waiting run counts every late ordinary request,
including one delayed because an atomic of the same slice took the top's input
stage in that cycle. The interface counts that as a miss as well.

While ``test=waiting`` and ``test=atomic`` fail, the landing checks cannot run
the mutant check, since it needs every run to pass with no mutant on.

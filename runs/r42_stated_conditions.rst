r42: the Latency rule under its stated conditions
==================================================

The reference model judged the Latency rule under margins of its own. A
request was excused when its cluster had ``ENTRIES`` - 2 requests in flight or
its overflow table was within 4 entries of full, and once a cluster had come
within 4 entries of the limit, every later request of it was excused until the
next reset. None of that is in the interface. The model now excuses a request
exactly when one of conditions 1 to 6 fails, with condition 3 read at the pins
as follows. The RTL is unchanged.

=============== ===============================================================
part of 3       reading in the model
=============== ===============================================================
free entry      fewer than ``ENTRIES`` requests of the cluster accepted before
                cycle n are unretired in cycle n + 3
thread group    fewer than 14 requests of its group accepted before cycle n
                were unretired before cycle n (as before)
key table       its key and every earlier key of the cluster, atomics
                included, find a free way of their set or a free overflow
                entry in their S2, one request per cycle in order
reorder slot    no earlier request of its group is on the group's wait list
                in its S2
=============== ===============================================================

The key table is kept per cluster from the pins. A key stays in flight until
its last request retires, and a key whose last request retired by cycle n + 4
is out of the table in S2 of the request of cycle n, because R2 frees a place
at least three cycles before that retirement and S2 sees a place freed in an
earlier cycle. A key takes an overflow entry when two other keys of its set
are in flight, and keeps it while it stays in flight. Every request counts as
an arrival of its key, since R2 can free the predecessor's place before the
request's S2 while the pins still show the key in flight.

The reorder slots are stepped with every S2 in cycle n + 2. Retirement frees a
slot two cycles before ``clN_rsp_valid``, a decision in the next cycle grants
it to the head of one wait list (the lowest group first), the grant takes
effect a cycle later, and a group whose grant takes effect is left out of that
cycle's decision. A request that waits in S1 for an entry reaches S2 later than
the model assumes, but it fails the free-entry condition. The model fails the
run when a retirement contradicts its slot state. No run did.

Results
-------

Seeds 1 to 300 of ``+test=random`` ran on the bench of febeaff, with the RTL of
main at 67f7afc (``make random-sweep FIRST=1 LAST=300``) and with release
1.0's ``rtl/top`` of f934e2a (``tests/bench/sweep.sh`` on the bench of
``make case-bench-directed``)::

   sweep: ordinary requests at n + 7: 18186 judged, 681016 not covered
   sweep: not covered, first failing condition: key 128723, entry 448193, group 9788, table 0, slot 0, unsent 86711, pending 35
   sweep: 0 of 300 seeds failed
   sweep: ordinary requests at n + 7: 7527 judged, 693561 not covered
   sweep: 144 of 300 seeds failed: 6 7 10 11 13 14 16 19 20 21 ...

Each request not covered is counted under the first condition that it fails,
in the order of the interface:

============================================ ============ ============ ============
figure, seeds 1 to 300                       r40 on r35   main         release 1.0
============================================ ============ ============ ============
seeds failed                                 0            0            144
requests judged at n + 7                     18,590       18,186       7,527
of them missed                               0            0            233
not covered: key in flight (2)               128,957      128,723      129,268
not covered: no room in the slice (3)        426,705      see below    see below
\- no free entry                                          448,193      463,225
\- 14 requests of the group                               9,788        7,291
\- no room in the key table                               0            0
\- earlier waiter of the group                            0            0
not covered: earlier request unsent (4)      116,032      86,711       89,919
not covered: 8 pending at the top (5)        36           35           5
not covered: port without credit (6)         7,812        7,566        3,853
counted waits judged by rule 5, longest      26,402, 29   25,752, 34   11,380, 11
``random_requests_per_ns``, mean             0.9109       0.9121       0.9143
============================================ ============ ============ ============

Of the 699,202 ordinary requests on main, the key-table condition fails for
371,889 and the slot condition for 390,062, but each of them fails the
free-entry or the group condition as well, so the random test excuses nothing
by them alone. The pin readings are loose: an entry counts until its response
retires, which in this test is often long after R2 freed it, and the key
table's overflow count often reaches 32 for the same reason.

Two bench tests bring the new conditions about alone. In ``key_table`` the key
table excuses 66 requests. The new test ``slot_waiters`` parks 8 to 12
requests of group 1 behind held keys while the group holds 16 slots, then
sends a new request of group 1 for a free port while the 16 retire. In 12 of
75 rounds it finds waiters of its group although the group has room, and is
sent at n + 10 to n + 15. The model excuses exactly these 12 by the slot
condition.

``tests/bench/conditions.sh`` drops each part of condition 3 from a copy of the
model in turn, and the test that brings it about then fails on Latency
misses::

   conditions: entry PASS, 3588 requests at n + 7 (4 missed)
   conditions: group PASS, 833 requests at n + 7 (8 missed)
   conditions: table PASS, 3445 requests at n + 7 (5 missed)
   conditions: slot PASS, 1872 requests at n + 7 (12 missed)
   conditions: 4 passed, 0 failed

On main the six directed tests pass (``make bench-directed``), and so do
``slot_waiters``, ``workload``, ``key_table``, ``entry_life``, ``release``,
``group``, ``atomic``, ``reset``, ``registers``, ``waiting`` and
``arbitration``. ``tests/xbar_alloc/run.sh`` passes 48 of 48 runs, 4 of them
showing the listed limit 3c. ``make case-bench-directed`` passes: on release
1.0 ``lost_atomic_pick`` and ``arrival_ahead`` fail on a Latency miss and
``atomic_two_ports`` on rule 5, as in r40.

Not run
-------

``slot_waiters`` is one of the directed tests of ``make bench-directed``, and
``make case-latency-conditions`` runs ``tests/bench/conditions.sh``. Neither
is in the sign-off bench's list or in CI. The slot model
assumes S2 in cycle n + 2 for every request, so after an entry stall its wait
lists can differ from the slice's until the stalled requests retire. The
requirement that earlier keys find room one per cycle in order holds back the
requests behind a key that waited for room, which the stated condition covers
as earlier requests still in the slice. Sign-off's bench, mutant and coverage
checks and gate-level runs were not run. The sweeps ran on the -O0 build of
``tests/bench/build.sh``.

r14: the last free atomic index of a slice
==========================================

The ``waiting`` run failed at commit 3aa48f9 in its atomics part: 24 atomics
to one address on cluster 0, then two bursts of 40 ordinary requests to ports
2 and 3. The reference model found two late cycles that no rule of the
interface explains:

::

   waiting: cycles behind n + 7 beyond the request before, 22 excused by atomics, 0 without credit, 2 unexplained

A trace of slice 0 and input stage 0 showed the cause. Every fourth cycle the
allocator matched input stage 0 to the atomic unit, although its share of
atomic indices had only one left, and the take was then refused. The input
stage lost that cycle, and so did the ordinary request behind it:

::

   cycle  share_free  input 0 pending  grant port  grant atomic
   820    1110        ports 2, 3       none        0
   821    1111        ports 2, 3       port 2      0
   822    1110        ports 2, 3       port 3      0
   824    1110        ports 2, 3       none        0

The atomic unit offered the last free index of a share every other cycle, on
the assumption that the offered slice takes it in that cycle. The allocator
matches a take one cycle ahead and confirmed it against the flag of the next
cycle, which was always the other phase. So the last index of a share could
never be taken while it was the last, and every offer cost the input stage a
cycle.

The atomic unit now keeps each share's count after the takes of the previous
cycle and gives the allocator two flags, one index left and more than one.
The allocator allows a take in the next cycle when more than one is left, or
one that its own take of the current cycle does not claim. The take is
confirmed against the atomic unit's readiness alone.

============================================== ============= =============
``test=waiting``, atomics part                 3aa48f9       after
============================================== ============= =============
``ATOMIC_COUNT`` rise during the two bursts    1 and 1       2 and 1
ordinary requests later than n + 7             68 of 80      50 of 80
late cycles excused by an atomic               22            2
late cycles that no rule explains              2             0
bench runs that pass                           11 of 12      12 of 12
============================================== ============= =============

The 50 late requests are each behind an earlier late one, and two atomics
leaving input stage 0 for the atomic unit account for all the delay, as the
interface's latency conditions allow. The workload figure is unchanged at
3.6004 requests per ns.

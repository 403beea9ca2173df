r10: waiting requests in the slice
==================================

Two faults of the slice's ready queues broke promises of the interface. A
released dependent in the second queue was served only in a cycle in which the
first queue was empty. A cluster that sent a new key in every cycle, with
entries to spare, kept it there for as long as it went on sending. The second
fault came from S3 looking only at the head of the chosen queue. An atomic
there without an atomic credit stalled the issue stage, so every ordinary
request behind it waited for a coprocessor round trip although the top link had
request credits. New ordinary requests then missed their five-cycle bound.

A slice-level simulation outside the repository showed both faults. Its top
returned request credits at once and atomic credits 150 cycles after use, and
its coprocessor answered after 60 cycles.

========================================================= ======== ========
cycles, ``ENTRIES`` = 128                                 before   after
========================================================= ======== ========
dependent, from its predecessor's response to its issue   2,532    266
new ordinary request behind an atomic, pins to top link   158      5
========================================================= ======== ========

Before the fix the dependent left only after the traffic stopped.

The fix gives ready atomics a queue of their own and bounds the wait of the
heads that new requests pass. Each queue now holds one credit class, so S3 no
longer reads the head's opcode bit, and the store rows' atomic bits in
``crf_issue`` are gone. Each entry keeps its successor's atomic bit beside its
next pointer, which lets R2 choose the queue from the same read. The second and
the atomic queue take turns in the cycles that the first queue leaves. A wait
count for each of them holds the cluster's request credits through the quiesce
path of ``crf_link_rx`` once the first queue has issued 256 times past a head
that held its credit. The specification gives the rules and the derivation of
the bound.

The first version (commit db2dd76) pushed a new atomic straight from S2. Its
decision then reached the link data of all 96 entries, and global placement
showed those paths about 60 ps short, with the key-table write mask at
-133.4 ps::

   u_ready_queue.g_link[58].link_entry[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1049.8 1111.1  -61.3 (VIOLATED)

Repair recovered them (placed +82.3 ps), but a new atomic now waits one cycle in
a register before its push, which takes the S2 decision off those paths.
Global placement then ends at +3.3 ps.

The same simulation then showed that the hold alone did not meet the bound. A
backlog that the first queue built up during a pause of the top link's request
credits still went first after the hold, and the head waited 334 cycles with a
request credit (``ENTRIES`` = 96, latency 20, an 80-cycle pause). While a count
stands at 256, a first-queue head that entered a non-empty queue now gives way,
since such a head is not covered by the five-cycle bound. The same case then
ends after 257 cycles.

``make slice-place slice-check`` and ``signoff run signoff/crf_top.toml --only
design,bench`` at commit 60301c7, which the slice's own bench configuration also
passes::

   global_place: WNS 3.3 ps, TNS 0.0 ps (slow corner, ideal clocks), 7693 slew and 0 capacitance violations
   Scan: 7229 flops in 40 chains of at most 181
   repair: WNS 80.4 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   placed: WNS 77.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   FLOORPLAN CHECK PASS

================================ ================ ================ ================
figure                           before           db2dd76          r10, 60301c7
================================ ================ ================ ================
synthesized cells                34,504           38,604           38,592
flops                            7,089            7,220            7,229
core (um)                        88.0 x 140.9     90.8 x 145.3     90.8 x 145.5
utilization after placement      52.4%            52.8%            52.5%
SLVT share                       0.1%             1.2%             0.2%
longest chain (flops)            178              181              181
global placement WNS at SS       -7.9 ps          -133.4 ps        +3.3 ps
placed WNS at SS, ideal clocks   +81.8 ps         +82.3 ps         +77.2 ps
bench runs passing               10 of 10         10 of 10         10 of 10
workload, requests/ns            3.6004           3.6004           3.6004
================================ ================ ================ ================

The slice figures before the change are those of r03 (commit 9e065e4), and
the bench figures are those of the parent commit 6eb866b. The worst placed
endpoint is the existing S2 path from the key table to an entry's
successor-slot bit. The R2 path into the link registers follows at +81.7 ps.

The random runs of the bench moved from 0.9404 and 0.9422 requests/ns to 0.8443
and 0.9818 for seeds 1 and 2. The change in scheduling gives them other traffic.
Over seeds 1 to 12 of the same test, run outside sign-off, the mean went from
0.913 to 0.930 requests/ns. No slice held its credits in any run of the bench,
so the hold is not exercised there.

The slice grew by 4,088 cells (12%). A generic synthesis of the units alone
puts nearly all of the growth in ``crf_ready_queue``, whose link array now has
five write sources per entry instead of three. The outline grew by 2.8 x 4.6 um,
so the top's floorplan and the slice's views must be rebuilt before the next
top run. The bench has no test of either fault yet, and the pipeline model still
has two ready queues. Hold, the clock tree and routing were not run.

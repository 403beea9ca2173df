r20: scan enable slew and hold on the extracted slice
====================================================

The fifth pass of run r18 left two items open in the slice's whole sign-off
run, on the layout of commit 3931481::

   fail slew/func/FF: 94 pins over; worst u_order_table.g_overflow[23].entry_hash[8]$_DFF_P_/SE 0.3771 ns (at most 0.32)
   fail hold/func/FF: -0.000101 ns (at least 0), u_order_table.g_overflow[15].entry_hash[4]$_DFF_P_/QN to u_order_table.g_overflow[27].entry_hash[20]$_DFF_P_/SI; 1 of 15437 endpoints miss

The slice was rebuilt from its clock tree database with ``make slice-final
THREADS=6`` at commit 7f66f4b and signed off with ``signoff run
signoff/crf_slice.toml -j 6 --out build/signoff/slice_se``.

Slew on the scan enable
-----------------------

All 94 pins over the limit were ``SE`` pins, on two nets of 79 pins in the
overflow table and 94 in the entry pool. Each was driven by a ``BUFx24`` that
the resizer had inserted below the scan enable tiles. On the extracted database
the far pins read five to seven times the driver's own output slew, so the wire
and not the driver set the slew (FF corner, from ``final.spef``):

=================== ====== ============ ============== ==============
net                 pins   box (um)     driver slew    worst SE slew
=================== ====== ============ ============== ==============
``net5914``         79     18.6 x 15.7  56 ps          377 ps
``net5919``         94     12.3 x 13.1  74 ps          373 ps
``net5839``         81     19.4 x 18.2  84 ps          314 ps
=================== ====== ============ ============== ==============

The route estimate read 278 ps on ``net5914``, where extraction read 377 ps.
``repair_design`` on the extracted wires, with the case analysis on ``scan_en``
released, found 2 violations and changed nothing, so a repair in the last stage
would not have mended them. Smaller tiles before placement were not tried,
because the resizer buffers the tiles again after placement.

The fix splits the nets at global route, after the route and before its repair.
Every net that drives more than 24 ``SE`` pins has its pins halved along the
longer side of their box until each group holds at most 24, and each group gets
a ``BUFx4`` of its own at its centre. At commit 7f66f4b this split 126 nets over
445 buffers, and the worst estimated scan enable slew fell from 278 to 141 ps.

Hold
----

The flow's own final report of r18 read the same hold slack as sign-off
(-0.1 ps at FF), because it reads the extracted SPEF at both corners with the
constraints' derates. The two agreed, and the cause lay earlier. The last hold
repair ran at global route, where it reached 5.4 ps on the route estimate
against its margin of 6 ps. Nothing repaired hold after detailed routing, so
the route hold margin of 6 ps was set but never applied. Extraction then moved
the clock arrival at the capture leaf of the scan link, and the slack fell to
-0.1 ps.

A repair stage now runs after detailed routing. ``detail_route.tcl`` writes the
extraction of the routed database to ``routed.spef``, and ``route_repair.tcl``
reads it at both corners, repairs hold to the route margin with the delay
cells, legalizes them and routes the changed nets again (``repaired.odb``).
``final.tcl`` reads that database.

Results
-------

The slice routed clean in 36.4 minutes at 6 threads. The repair stage found
24 endpoints under the hold margin on the routed database's extraction, with
the worst at -1.6 ps, and put in 24 delay cells. The router's second run took
16.7 minutes and left no violations. The stage lines::

   Scan enable: 126 nets over 24 pins split over 445 leaf buffers
   guides: WNS 34.5 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations
   Route: 0 violations left by the router
   repair_before: WNS 26.5 ps, TNS 0.0 ps, hold WNS -1.6 ps, TNS -1.6 ps (corners slow and fast, propagated clocks), 1 slew and 0 capacitance violations
   Repair: 24 cells added on the extracted wires
   Route: 0 violations left by the router after the repair
   Clock: 7229 flops at 145.8 to 215.6 ps, 4 macro clock pins at 191.3 to 201.9 ps, insertion at most 215.6 ps, spread 69.8 ps, clock pin slew at most 63.2 ps (slow corner, late)
   final: WNS 26.3 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 1 slew and 0 capacitance violations

The whole sign-off run, with ``signoff/pending`` as it stood before this run::

   fail slew/func/SS: 1 pins over; worst r2_data[46]$_DFF_P_/D 0.3228 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst _61991_/B2 0.2236 ns (at most 0.32)
   pass hold/func/FF: 0.005493 ns (at least 0), scan_in[32] to u_entry_pool.g_entry[23].slot[3]$_DFF_P_/SI
   pass setup/func/SS: 0.026254 ns (at least 0), r2_entry[4]$_DFF_P_/QN to u_ready_queue.g_link[67].link_entry[5]$_DFF_P_/D
   fail pending/hold/*: nothing fails under the pending row crf_slice:slack:hold/*: remove the row
   SIGNOFF FAIL crf_slice (not signed off): 25 passed; failed: slack; open: electrical

Every scan enable pin is now under the limit at every corner, and hold passes
with 5.5 ps at FF. The hold row of ``signoff/pending`` was removed, as the run
asked, and the slew row now names the one pin left.

=============================== ================ ================ ==============
figure                          r18, fifth pass  r20              limit
=============================== ================ ================ ==============
setup WNS at SS                 +39.1 ps         +26.3 ps         0
hold WNS at FF                  -0.1 ps          +5.5 ps          0
pins over the slew limit, FF    94               0                0
pins over the slew limit, SS    74               1                0
IR drop, VDD and VSS            0.39%, 0.44%     0.40%, 0.44%     1%
insertion delay                 147 to 213 ps    146 to 216 ps    220 ps budget
wire length                     307,337 um       312,128 um
cell area                       6,087 um2        6,129 um2
=============================== ================ ================ ==============

The remaining pin is the ``D`` input of ``r2_data[46]``. Its net
``r1_data[46]`` runs 84 um straight up the slice from an ``INVx1`` to the flop,
with 19.1 fF of wire, and the inverter's own output slew is 314 ps at SS. No
repair buffered it, and setup on it has 776 ps to spare.

Setup fell by 12.8 ps to +26.3 ps. The worst path now runs from ``r2_entry[4]`` to a
ready queue link entry. The clock tree's latest flop read 229.5 ps at global
route, against 221.0 ps before the split, and 215.6 ps after extraction. Why
the estimate of the tree grew was not traced.

Sign-off reads hold 0.2 ps lower than the flow's final report, on a scan input
path that the flow puts at 6.0 ps.

What was not checked
--------------------

* No whole sign-off run was made with the updated ``signoff/pending``. A run of
  the two checks alone (``signoff run signoff/crf_slice.toml --only
  slack,electrical -j 6``) gives slack 36 of 36 items passed, and electrical
  open on the one pin.
* The one pin over the slew limit was not repaired. A repair of slew and
  capacitance in the repair stage on the extracted wires is the next thing to
  try. ``repair_design`` found 2 violations there on r18's database and changed
  nothing, so it may need a buffer placed by hand on that net.
* The slice's hold at 5.5 ps lies at the edge of the 4 to 6 ps that flat timing
  at the top takes off a block's hold. The top was not rebuilt or timed flat on
  the new slice, and its views were not written again.
* The project's own checks (``make checks-slice``) were not run on this build.
* The repair stage runs the router over the whole routed slice again, which
  added 16.7 minutes. A repair that touches only the changed nets was not tried.


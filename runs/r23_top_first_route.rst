r23: the top's first detailed route, GDS and whole sign-off run
================================================================

This run takes the top from the clock tree of r21 through detailed routing,
the repair on extracted wires, the final database and GDS, and a whole
``signoff run`` for the first time. The slice is the signed-off layout of r22.

.. image:: top_final_r23.png
   :width: 800
   :alt: crf_top after the final stage, run r23

Inputs
------

The global route is the trial database of r21 (``route_guides.tcl`` of
2e1a8f9, whose content differs from that trial only by one comment line,
12 threads, on ``cts.odb`` of afbab78), marked as built with ``make -t``. The
slice's files are those of r22 (commit 705d89d), held back with ``-o`` on its
final files, and the top's views were written from that slice. Every later
stage ran under ``make top-final THREADS=10``:

===================== ========= =============================================
stage                 commit    result
===================== ========= =============================================
detailed route        f4f5a25   54 passes, 0 violations, 59.9 minutes, 32.1 GB
repair after routing  f4f5a25   stopped with ``DRT-1231`` in the router
repair after routing  f4f5a25   the same, with the routed cells held in place
repair after routing  d9a0950   full route again, 51 passes, 1 violation, 71 minutes
final and GDS         d9a0950   224 cells in the GDS, the slice's included
===================== ========= =============================================

The routed top holds 826,314 um of wire and 831,838 vias. Since d9a0950 the
scan enable split names its leaf nets apart from their buffers, which changes
the global route stage, so ``make`` will route the top again from there.

Repair after routing
--------------------

The repair stage read ``routed.odb`` with its extraction, met::

   repair_before: WNS -60.1 ps, TNS -2312.5 ps, hold WNS -12.6 ps, TNS -76.4 ps (corners slow and fast, propagated clocks), 72 slew and 0 capacitance violations
   Repair: 61 buffers for slew and capacitance and 175 delay cells for hold added on the extracted wires

and then routed the repaired database on its routed wires, as in the slice.
At 30 to 40% of the router's first pass it stopped twice with::

   [ERROR DRT-1231] Pin u_rsp_in2.g_entry\[1\].index\[5\]$_DFF_P_/SE does not have access point

The flop had not moved and its scan enable net had not changed (a probe of
the database just before the router showed the same place, net and
neighbours as in ``routed.odb``), and the first detailed route had reached
the pin. Holding every routed cell in place while the new cells were
legalized (``FIRM``) did not change the error. The stage now takes out the
routes of every signal net and routes the whole level again from the global
route. That took 51 passes and left one short, at about the cost of the first
detailed route.

Names of the scan enable leaf nets
----------------------------------

Flat timing on ``routed.spef`` counted 900 drivers as partly unannotated. The
scan enable split had named each leaf buffer and its net alike
(``scan_enable_leaf_2024353``), and OpenSTA reads a SPEF node
``scan_enable_leaf_2024353:118`` as a pin of the instance of that name. The
same holds for the repair stage's own reading of ``routed.spef``, so its slew
repair saw those nets without parasitics. The split now names the nets
``scan_enable_leaf_net_N``, and ``final.tcl`` renames any net that shares a
name with an instance, which it did for 900 nets here::

   final: 900 nets renamed apart from the instances of the same name

After the rename no driver is partly unannotated. The 267 unannotated drivers
that remain are drivers with no load: 262 ``clkload`` cells of the clock tree
builder, ``ahb_htrans[0]``, ``place19276``, ``place19297`` and the two
dangling buffers below. Run r21 put the same count down to the scan enable
buffers, which was wrong.

Results
-------

======================== ========== ========== ========== ======== ==================
stage                    WNS (ps)   TNS (ps)   hold (ps)  slew     clock (top flops)
======================== ========== ========== ========== ======== ==================
global route             -5.0       -21.1      -9.3       21       391 to 469 ps
detailed route           -60.1      -2,312.5   -12.6      72       not counted
final                    -64.5      -2,252.5   +4.4       20       386.8 to 481.0 ps
======================== ========== ========== ========== ======== ==================

Rows two and three are timed on the extracted wires, the first on the route
estimate. The worst path at the final stage runs from
``u_atomic.take_ready`` to ``u_atomic.head_data[126]``. It is launched at 431.6 ps on
region 2's tree and captured at 382.8 ps on region 0's, and passes an
``INVx1`` with 219 ps of slew and a ``BUFx5`` with a fanout of 46. No stage after the
global route repairs setup.

``signoff run signoff/crf_top.toml -j 12 --record`` at commit d9a0950, on the
final database and GDS above, ran for 33 minutes and ended::

   SIGNOFF FAIL crf_top (not signed off): 22 passed; failed: gatesim, structure, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========== ======================================================================
check       finding
=========== ======================================================================
slack       setup -64.5 ps at SS, 124 of 32,064 endpoints, 2.32 ns in all; hold +4.4 ps
electrical  20 pins over the 0.32 ns slew limit at SS, worst ``wire20056/A`` 0.521 ns
clocks      clock pin slew 60.5 ps against 60 ps at TT on 7 of 14,690 pins
structure   ``ahb_htrans[0]`` unread; ``load_slew20491/A`` and ``wire20490/A`` undriven
routing     1 short on M6 between ``u_slice1`` and ``net6135`` at (299.356, 150.288)
ir          2.401% on VDD at ``u_slice0`` and 2.222% on VSS at ``u_slice3``, against 2%
gatesim     ``final/test=arbitration`` fails, 23 of 24 items pass
=========== ======================================================================

DRC passed on 215 of the die's 1,071 windows, as sign-off draws them, and LVS
traced the GDS to the cells' and slices' pins. Levels passed on the slice's
PASS of r22. The bench, coverage (7 points not counted, as the check notes),
equivalence, mutants (the two survivors of r19, argued there), power
(228.2 mW) and the constraint checks passed.

After the misses were listed in ``signoff/pending`` (commit d42f1cd), a
second whole run on the same data, ``signoff run signoff/crf_top.toml -j 9``
into a folder of its own, ended::

   SIGNOFF OPEN crf_top (not signed off): 23 passed; open: gatesim, structure, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The unread ``ahb_htrans[0]`` is intended: an AHB-Lite slave separates NONSEQ
and SEQ from IDLE and BUSY by ``HTRANS[1]`` alone. The top's configuration
lists it under ``[[allow]]`` with that reason, and a run of the structure check
alone then fails only on the two undriven pins. The two undriven buffers come
from the clock tree stage (``cts.v``). They drive chains that end in nothing,
and the trunk took them off the clock net when it moved every sink to the
entry buffer.

The gate-level failure is deterministic over seeds and shows only in the
phases where one request in four is atomic. In the first of them cluster 0
waits for five grants of port 0 in a row, against four, and the run ends at
5,429 cycles against 5,472 on the synthesized netlist. A trace of every
flop's and clock gate's clock back through buffers found the same gating cell
in both netlists (clones counted as their original), and the clones' enables
trace back to the same nets. The probe in ``tests/gatesim_probe`` then ran the
same bench in Verilator 5.046 on ``synth.v`` and ``final.v``, with cell models
from the typical Liberty files, the slices and register files as RTL, and
clock gates as a latch open while ``CLK`` is low. Both netlists passed
``+test=arbitration`` in 5,472 cycles under every clock gate model tried, and
a trace of all 14,690 top flops at every falling edge (5,473 edges) was the
same for both. The probe's comparison was seen to fail on a trace with one bit
flipped. So the logic and clocking of ``final.v`` agree with ``synth.v`` in
that simulation, and the sign-off run's setup differs from the probe's in a
detail not found yet. One candidate is that the register files' clocks now
come through their own buffers (``clknet_macro_*``), where ``synth.v`` ties
them to ``clk``.

The project's own checks
------------------------

``make checks-top`` on the same data:

=============== ======= ===================================================================
check           result  figure
=============== ======= ===================================================================
scan shift      pass    216 of 216 chains shift, 180 to 263 flops each
reset X         pass    18 of 18 control outputs known in every idle cycle
flat timing     fail    setup -302.7 ps at SS on 131 endpoints; hold +2.3 ps (func), +3.1 ps (shift)
SLVT share      pass    6,030 of 63,323 cells, 9.5%
outline         pass    506.79 x 202.50 um core, 2.50:1, 65.0%
channel width   pass    10.53 um between each pair of slices
correlation     fail    76.7% of long nets within 20%; 78 endpoints 10 ps worse than their margin
=============== ======= ===================================================================

Flat timing reads the top's and the slice's final netlists and SPEF files::

   slow corner: 43663 clock pins, insertion 386.8 to 481.8 ps, skew 95.0 ps
   fast corner: 43663 clock pins, insertion 254.9 to 327.2 ps, skew 72.3 ps

Insertion (595 ps) and skew (100 ps) are met at both corners. The latest
pins are slice 1's overflow table and the earliest the atomic unit's order
list. The worst setup path runs from ``scan_in[129]`` on the west edge to
slice 3, over one 82 fF net from a ``BUFx5`` and through the slice's input
hold cell ``hold8154`` (``HB4xp67``), which with that slew takes 967 ps. The
top's own timing, which reads the slice's Liberty view, does not see this.
The check first also failed on the 267 drivers with no load above. It now
fails on an unannotated driver only where it has a load, and counts the others
in a note; with that change it was run again on the same data and fails on
setup alone. Its new bad input, the top's SPEF with the parasitics of
``cp0_req_valid`` left out, fails it as it must::

   CHECK flat_timing FAIL: Found 1 unannotated drivers with loads (func slow), first: output1698/Y; ...

Correlation of the top: the estimate at global route is 1.5% under the
extracted total (within 5%), but only 76.7% of 9,153 nets over 20 um are within
20%, and 78 endpoints, all in the atomic unit's head data and the crossbar
allocator, met the placement and tree margins and miss by up to 64.5 ps after
extraction.

Stage margins
-------------

The setup margins of the flow are 80 ps at placement, 50 ps after the clock
tree, 30 ps at global route and none after routing. In the slice (r22) no
endpoint that met the placement or tree margin missed setup by more than 10 ps
after extraction, so there the margins hold. At the top they do not hold for
the atomic unit's head data and the crossbar allocator. ``head_data[126]`` had
79.6 ps at the tree stage and -64.5 ps after extraction, and the worst slack
went from -5.0 ps on the route estimate to -60.1 ps on the extracted wires, a
loss of 55 ps against the 30 ps that the global route margin allows for. Wider margins would buffer
every path of the top for a few long ones, so the next run repairs setup on
the extracted wires instead, and the margins stay as they are until it shows
what is left. A first try of that repair (``repair_timing -setup`` on
``routed.odb`` with its extraction, after ``global_route -start_incremental``
as in the repair stage, one thread, outside the flow) stopped at its first
move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place17061/Y' and net 'net17061' at grid (314925, 156465): found route to 1 pins, expected 15

The same try on ``final.odb`` stopped with the same error on another net. The
global route kept in the routed database no longer matches every routed net,
so the setup repair will need another source of wire estimates for the nets
that it changes.

``make rc-table`` fitted a layer RC table on both levels' final databases
(30,684 nets on M2 to M7). It holds 86.9% of 13,878 long nets within 20%, and
was rejected against 90%.

What is open
------------

Every item above stands in ``signoff/pending``. The next changes are a setup
repair on the extracted wires in the repair stage, a clean-up of dangling
buffers after the clock trunk, buffering for the long scan input nets to the
slices, more supply straps over the slices, and a look at the arbitration
test on the final netlist. The slice was not rebuilt to GDS with the current scripts. A rebuild from its
tree in a folder of its own was stopped twice during its detailed route,
because with the top's router at 32 GB the two did not fit in memory. A third
try (4 threads, route stages of d9a0950) reached::

   guides: WNS 30.1 ps, TNS 0.0 ps, hold WNS 5.5 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations
   Route: 0 violations left by the router
   repair_before: WNS 35.3 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -6.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations
   Repair: 2 buffers for slew and capacitance and 44 delay cells for hold added on the extracted wires

with the detailed route in 5 passes and 49.6 minutes (15.3 GB). The repair
stage's full route left no violation, and the final stage (no net renamed in
the slice) ended at::

   Clock: 7229 flops at 146.4 to 212.6 ps, 4 macro clock pins at 192.2 to 201.5 ps, insertion at most 212.6 ps, spread 66.1 ps, clock pin slew at most 64.2 ps (slow corner, late)
   final: WNS 29.6 ps, TNS 0.0 ps, hold WNS -1.2 ps, TNS -1.2 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations

One endpoint misses hold by 1.2 ps: the full route after the repair moves
wires that the hold repair counted on, where the route on the routed wires of
r22 kept them. That layout (``/var/cache/crf/sliceB``) has not been through
sign-off, and the signed-off slice remains the one of r22.

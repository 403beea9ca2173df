r21: the top's clock trunk and its first route
==============================================

The stock tree of the exploratory top run of r18 clocked the top's own flops
at 285 to 545 ps, and after repair hold missed by 111.5 ps. This run replaces
it with clock regions and a trunk of the flow's own, and takes the top through
global and detailed routing for the first time.

Cause
-----

The tree builder spans one H-tree over the whole core. At the top the slices
fill the core between the crossbar strip and the port band, so most of the
H-tree's branch points fell on them, and the legalizer moved those buffers to
the rows above and below. One branch of the gate tree of r18 went like this
(placed ``cts.odb``, locations in um)::

   clkbuf_2_0_0_clk   at 196.6 153.4  (strip)
   clkbuf_3_0_0_clk   at 196.6   3.0  (port band, below slice 1)
   clkbuf_3_0_1_clk   at 196.8 153.6  (strip again)
   wire20597          at 101.6  82.1  fanout 14, loads x 55-94, y 8-89

About 450 um of wire fed 14 leaf buffers of the west area through one
repeater, and their 1,400 gated flops came at 450 to 545 ps. The register
tree's leaves hung 40 to 115 ps apart for the same reason. The builder took
the slices' clock tree path from their views, but put their pins at 245 to
297 ps, so their flops would have come about 100 ps after the top's.

Fix
---

``clock_regions`` in the top's settings names six boxes: the strip in four
and the west area in two. Each region's sinks move to a net behind a ``BUFx12``
at their centre, and the builder builds one tree for each region net. The new
script ``clock_trunk.tcl`` then runs a branch of ``BUFx12`` repeaters, at most
60 um apart, from a buffer beside the ``clk`` pin along the rows to each region
buffer, and one to a binary tree over the four slices' clock pins. It counts
the middle of each branch's late flop arrivals at SS (for the slices, the pin
arrival plus the middle of their view's clock tree path) and gives every
earlier branch ``BUFx4`` delay buffers at its start. The AHB read data
registers get two more ``BUFx4`` of their own (``clock_delayed_sinks``). The
flow guide describes the settings.

Trials
------

The trials read the placed top of r16 (4 threads, the tree stage alone). Two
trials of the stock builder with a second clustering level, and with clusters
of 16 flops and 8 gates, were stopped when the script was edited under them.
The logs of both showed the same 3 and 4 H-tree levels over the whole core.

======================================== ================= ========== ==========
trial                                    top flops (ps)    hold (ps)  setup (ps)
======================================== ================= ========== ==========
stock tree, r18                          284.7 to 544.6    -111.5     -20.3
stock tree, slices on a trunk            291.1 to 544.3    not run    not run
regions and trunk, before repair         365 to 439        -58.4      -57.5
regions and trunk, after repair          363.4 to 440.6    +3.0       -54.2
======================================== ================= ========== ==========

All four rows come from the clock tree stage at SS, late arrival, before and
after its repair. In the third and fourth rows only the AHB read data missed
setup. Its inputs count from the registers' mean clock arrival, and the read
data registers sat about 15 ps before the mean. With three delay buffers on
those registers, setup after the tree was +12.1 ps. Three buffers put them
about 65 ps after the mean, however, and sign-off holds port registers to 5%
of the period (55 ps) of it, so the run uses two.

Three faults of the trunk showed on the way and are fixed:

* The first balancing added one delay buffer to every lagging branch in each
  round against the latest branch of that round. A buffer (21.4 ps) overshoots
  the 6 ps tolerance, so the latest branch changed every round, and 286 buffers
  later every flop came at 1,160 to 1,235 ps. Each branch now gets its rounded
  count against the target of the first count.
* At global route the slices' branch point drove two 104 um wires alone, whose
  slew went from 72 ps at the tree to 334 ps on the route estimate, and the
  slices' pins came 54 ps later than at the tree. Repair then met -176.3 ps of
  setup and -86.3 ps of hold. Every branch now starts with a repeater beside
  its driver, and the slices' tree has repeaters between its levels.
* The sort of the slices' pins by position reused the branch point's x, so the
  trunk started at the last slice's pin and clocked the four slices 150 ps
  apart (commit 4e6c42f fixes it).

The top's scan enable nets are split at global route as the slice's are
(r20). At the top the incremental route after the split left nets whose
routes missed pins, and the repair stopped with ``RSZ-0074``. The split now
runs ahead of the global route (commit 75cfbe2).

Run
---

``make top-final THREADS=10`` from commit afbab78, on the placed top of this
session's rebuild (commit 2474eb4, with the register files' grid halo at the
row gap). The slice's views were written again from the slice of r20, and the
top's stages up to the tree were marked as built (``make -t``), because the
views' pins and outline did not change. The slice's own stages were held back
with ``-o`` on its final files, since the scan enable split moved ahead of the
global route after that slice was built.

========================= ========== ========== ========== ======== ====================
stage                     WNS (ps)   TNS (ps)   hold (ps)  slew     clock (top flops)
========================= ========== ========== ========== ======== ====================
placed (ideal clocks)     +17.1      0          not run    7        not built
tree, before repair       -21.5      -105.2     -58.3      6        not counted
tree                      -16.6      -75.4      +5.2       6        396.6 to 471.5 ps
global route, before      -5.6       -30.6      -34.0      144      not counted
global route              -234.9     -814.6     -5.2       26       391.5 to 491.7 ps
========================= ========== ========== ========== ======== ====================

The trunk's branches after balancing, late arrival at SS (``cts.log``)::

   Clock trunk: count 1, arrivals by branch (ps): clkbuf_trunk_clkbuf_region_0_0 397-449,
   clkbuf_trunk_clkbuf_region_1_0 404-455, clkbuf_trunk_clkbuf_region_2_0 407-466,
   clkbuf_trunk_clkbuf_region_3_0 411-434, clkbuf_trunk_clkbuf_region_4_0 395-437,
   clkbuf_trunk_clkbuf_region_5_0 406-453, clkbuf_trunk_blocks_0 380-451
   Clock trunk: 32 delay buffers of 21.5 ps, target 419.1 ps

The global route had no overflow (10.5 minutes). Its repair met setup to
-3.4 ps, but after hold repair, legalization and the incremental route the
worst paths were these (``report_checks`` on ``guides.odb``)::

   scan_out[148] (output)                                -234.92 (VIOLATED)
   u_atomic.head_data[35]$_DFF_P_/D                      -158.20 (VIOLATED)
   scan_out[132] (output)                                -152.73 (VIOLATED)
   u_xbar_out0.cp_req_data[35]$_DFF_P_/D                 -127.47 (VIOLATED)

The first runs from slice 3's ``scan_out[28]``, on its west edge at
(414.8, 100.6), up the 10 um channel to the strip, along the strip and down to
the port at the west edge (0, 100.6). One ``BUFx3`` on it (``place19075``)
drives 64.1 fF, and the next stage takes 625 ps. The repair added 1,543 cells:
the 900 scan enable buffers, 364 hold buffers (most of them at the strip's top
edge beside ``input989``, around x = 333 um), and buffers that legalization
moved up to 54.8 um. The existing cells moved 3.2 um at most. The net itself
(``net19075``) has two pins, from (304.8, 154.0) to (164.4, 153.8), about
140 um apart along the strip, but its route guides in ``guides.odb`` hold 665
boxes on M1 to M7, spread over y = 153.3 to 180.1 um. The incremental route
after the repair therefore wound it back and forth through the strip, where a
fresh route would run it nearly straight. A trial of the same stage with a
full global route after the repair in place of the incremental one (12
threads, on the same ``cts.odb``) ended at::

   guides: WNS -5.0 ps, TNS -21.1 ps, hold WNS -9.3 ps, TNS -72.4 ps (corners slow and fast, propagated clocks), 21 slew and 0 capacitance violations
   Clock: 14690 flops at 390.9 to 469.2 ps, 7 macro clock pins at 251.7 to 423.5 ps

so ``route_guides.tcl`` now routes every net again after the repair (commit
2e1a8f9), at about 10 minutes more a run. The 9.3 ps of hold on the
route estimate are left to the repair after detailed routing. The trial's
database was not routed in detail.

The clock at global route still balances the branches, but the AHB read data
registers, two buffers late, now set the top's latest flop (491.7 ps), and the
top's flops spread over 100 ps on the route estimate.

Not checked in this run
-----------------------

The figures above are the flow's own. Detailed routing of this global route
was started to learn its run time, but its timing is not fit for sign-off.
Flat timing across both levels, which judges insertion and skew, was run once
on the route estimate (below); on final databases it is still to be run.

Flat timing on the route estimate
---------------------------------

``checks/flat_timing.py`` was run once on the top's ``guides.v`` with a SPEF
that ``checks/estimated_spef.tcl`` wrote from the global route of
``guides.odb``, and on the slice's ``final.v`` and ``final.spef`` of r22. It
fails, as it must on this input::

   func   slow    setup       26.5        0.0  0
   func   fast    hold       -16.6     -139.4  44
   shift  fast    hold        -6.3      -25.0  8
   slow corner: 43663 clock pins, insertion 290.6 to 411.7 ps, skew 121.1 ps
   fast corner: 43663 clock pins, insertion 187.1 to 272.9 ps, skew 85.8 ps

The estimate left 267 drivers unannotated (the scan enable buffers, whose
nets the written SPEF does not match), and 24,449 partly so, which the check
counts as failures too. The latest clock pins are slice 3's overflow table
(411.7 ps at SS) and the earliest the atomic unit's ``overflow_valid``
registers (290.6 ps). The trunk brings the middles of the branches together,
but the slices' own spread (about 70 ps) and the regions' spreads (25 to 60 ps)
add up at the ends. Balancing the ends of the branches in place of their
middles, and a smaller step than one ``BUFx4`` (21.5 ps), are the next changes
to try. The figure of 121.1 ps is on the route estimate and the AHB read data
registers' two delay buffers are in it.

What is open
------------

* The top's global route with the full route after the repair (-5.0 ps of
  setup, -9.3 ps of hold in the trial) is still to be taken through detailed
  routing.
* Skew across both levels: 121.1 ps at SS on the route estimate, against
  100 ps.
* The top's detailed route, repair after routing, final database, GDS and
  whole sign-off run. The detailed route of this global route was started at
  10 threads to learn its pace. Its first pass took 17.7 minutes and left
  29,122 violations, the second 22.3 minutes and 5,513, with a peak of 32 GB.
  The session ended before it converged.


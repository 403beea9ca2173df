r31: clock and slew ECO on the final top
========================================

.. image:: top_final_r31.png
   :width: 600

The top of r30 met setup and hold but left two misses on its final database:
58 pins over the slew limit, and 103.0 ps of flat skew against 100 ps. Both
were fixed by an ECO on the routed top, ``flow/crf_top/final_eco.tcl``, which
make runs at the end of the top's final stage. The slice and every earlier
stage of the top are those of r30 (their stamps did not change).

Slew
----

Of the 58 pins, 55 sat on nets that the repair after routing of r30 had built
itself (drivers ``wire25037`` to ``wire25118``, ``BUFx16f`` and ``BUFx24``).
The repair had split long nets on an estimate that takes the average layer's
resistance and capacitance along the Steiner tree. The router laid those nets
about 1.24 times their half-perimeter, with 45% of their length on M2 and M3,
and the extracted capacitance per micron of routed wire was 1.06 times the
estimate. A fanout-1 net of 181 um half-perimeter was routed 227 um long, 79 um
of it on M2::

   wire19658/A                           320.000  495.816 -175.816 (VIOLATED)
   u_xbar_in1.g_entry[2].u_gate.u_icg_clone_11/SE  320.000  449.731 -129.731 (VIOLATED)

``repair_design`` on the extracted wires found 45 nets over 90% of the limit
and added 26 buffers, but left the worst nets as they were, because its
estimate found their drivers strong enough (a trial on the r30 database read
the same 433.4 ps at ``_61933_/B2`` after it). The ECO therefore splits every
net still over its limit by a buffer halfway between its driver and the centre
of its loads, and estimates the nets that it changes at 1.3 times the usual
resistance and capacitance per micron::

   [INFO RSZ-0038] Inserted 26 buffers in 45 nets.
   ECO: round 1 split 9 nets over their slew limit
   ECO: 35 buffers for slew and capacitance and 4 delay cells for hold added on the extracted wires

Skew
----

The slices' latest flops arrive at 472.8 ps at SS in flat timing. The top's
earliest registers were the atomic unit's order table (``u_atomic.u_order.live``)
in clock region 5 at 369.8 ps, while the top's other registers start at
379.0 ps. The ECO looks for the highest subtree root whose registers can all
move by the shortfall to a floor of 378 ps without passing the top's latest
register (461.2 ps), and slows it by a smaller clock buffer. It found region
5's trunk and resized its first repeater::

   Clock ECO: clkbuf_trunk_clkbuf_region_5_0 BUFx12_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL, earliest register from 369.8 to 385.5 ps
   Clock ECO: 1 tree buffers resized under 1 subtree roots (clkbuf_trunk_delay_27), their registers at 385.5 to 432.5 ps (floor 378.0 ps, latest register 461.2 ps, clock edges at most 65.7 ps)

The whole region moved by 15.7 ps, so its registers keep their skew to each
other. Its three register files moved with it (macro clock pins up to 414.7 ps
from 398.6 ps). Hold repair added 4 delay cells, and setup needed no swap.

Route and result
----------------

The changed nets (41, clock nets included) were routed on the routed wires in
one session, 1,981 violations after the first pass and none after the sixth,
in 58 minutes at 11 threads and 35.7 GB. The detailed router's first pass
covers the whole die even for 41 nets, so the route costs about as much as the
repair's route of r30 (326 nets).

=============================== ===================== =====================
figure (flow report, SS/FF)     r30 final             r31 final (ECO)
=============================== ===================== =====================
setup WNS                       +1.3 ps               +1.4 ps
hold WNS                        +5.3 ps               +6.0 ps
slew violations                 58                    0
capacitance violations          0                     0
top's own flops                 369.8 to 461.2 ps     379.3 to 461.3 ps
macro clock pins                257.8 to 398.6 ps     257.8 to 414.7 ps
router violations               0                     0
GDS cells                       224                   224
=============================== ===================== =====================

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` then ran as one command on a clean clone of
commit f934e2a, with the build folder of r30 and this ECO, whose stages' inputs
were unchanged by content, so no stage ran again. It took 2 hours 5 minutes::

   SIGNOFF PASS crf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   crf_slice: 4 of 5 checks passed
   crf_top: 6 of 7 checks passed

The top's slew check reads at most 0.304 ns (``place18524/A``) at SS, and the
flat timing check passes in both modes at both corners::

   slow corner: 43663 clock pins, insertion 379.3 to 472.6 ps, skew 93.3 ps
   fast corner: 43663 clock pins, insertion 247.8 to 320.8 ps, skew 73.0 ps

The two checks that fail are the correlation of long nets, 86.0% in the slice
and 78.1% at the top against 90%, which stays in ``signoff/pending`` after the
three attempts of r25. The release runs (``--release``) on the same commit and
build, each with its own output folder, passed too::

   SIGNOFF PASS crf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ===================== =====================
sign-off figure                 r30 (953f7d9)         r31 (f934e2a)
=============================== ===================== =====================
top verdict                     FAIL, 27 passed       PASS, 29 passed
top setup at SS                 +1.3 ps               +2.2 ps
top hold at FF                  +5.3 ps               +6.0 ps
top slew pins over              58                    0
flat skew at SS                 103.0 ps              93.3 ps
top IR drop, VDD and VSS        met                   1.06% and 1.03%
=============================== ===================== =====================

Notes
-----

* The ECO's count of legalized cells is wrong: it printed "5178 new or
  resized cells legalized" by counting every instance that is not held,
  fixed ones included. The route took out the wires of 41 changed nets, which
  is the figure that counts.
* The first ECO run stopped at the first split with a type error
  (``dbu_to_microns`` takes an integer) and left ``final.odb`` of
  ``final.tcl``, which make would have taken for the whole stage. The fix and
  ``.DELETE_ON_ERROR`` in the Makefile followed, and the stage ran again from
  ``final.tcl``.
* The floor of 378 ps rests on the slices' latest flop of r30 (472.8 ps). A
  slice with a later tree needs a higher floor.

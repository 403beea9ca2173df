r45: r44's top taken through its final stage, and the Vt swap of repeaters
==========================================================================

Run r45 takes the top of r44 (``runs/r44_release_candidate.rst``) on from
its original ``repaired.odb`` through the stages that r44 did not finish: the
setup ECO, the final stage, the top's final ECO and the final swaps, with the
flow scripts of 7995919 (the same flow as r44's 89c342c) at the committed
thread count. It answers what r44's record left open: the final ECO's own
estimate of -3.1 ps, and where the top would have ended.

The run also gave the first routed data for the flat timing check with hold
at SS and for its bad input.

The final ECO reaches the two slow nets
---------------------------------------

The final ECO splits every net that misses its slew limit on the extraction.
On r44 that was 7 nets, ``net25394`` and ``net25377`` among them, plus one net
of a new buffer beyond 120 um: 12 buffers for slew and 5 delay cells for hold
in all. That is why its estimate read -3.1 ps, where the repair after routing
had left the two nets unsplit.

=====================================  ============
stage (slow and fast corner)           r45
=====================================  ============
setup_eco (3,618 swaps)                -243.3 ps
final, before its ECO                  -243.3 ps
final ECO, estimate before its route   -3.1 ps
final ECO, on its own extraction       -44.3 ps
final swaps, before (read back)        -75.0 ps
final (0 swaps)                        -75.0 ps, hold +6.0 ps, 0 slew pins
=====================================  ============

The route of the ECO's 20 changed nets left 0 violations. The final ECO's
session reports -44.3 ps after extracting its own route, while the final
swaps read the same ``final.odb`` and ``final.spef`` back in a new session and
report -75.0 ps. The difference was not traced; the second figure is the one
that later sessions and the sign-off read, since it rests on the written
files alone.

The worst path after the final stage
------------------------------------

All 18 failing endpoints are enables of the atomic unit's spare clock gate
clones (``u_atomic.u_spare_gate.u_icg_clone_*``), on one path from
``u_atomic.take_ready`` through the allocator and back (slow corner, from
``report_checks`` on the final data):

::

   take_ready CLK->QN (SDFHx2, SLVT)        57.2 ps
   place19534 (BUFx6f, SLVT)                24.3 ps, wire 24.1 ps
   wire25394 (BUFx16f, RVT)                 53.1 ps
   eco_slew_325562 (BUFx16f, RVT)           44.8 ps, wire 31.8 ps
   ... NOR2x2, BUFx3, BUFx6f, INVx3, BUFx5 (all SLVT)
   wire25377 (BUFx16f, RVT)                 65.4 ps (input slew 135.4 ps)
   eco_slew_125560 (BUFx16f, RVT)           39.2 ps, wire 57.6 ps
   place17904 (BUFx2, SLVT) to 21.9 fF      78.7 ps
   ... AND3x1, BUFx6f, wire 77.6 ps, AOI21x1, three BUFx6f (all SLVT)
   arrival 1485.0 ps, required 1409.9 ps     slack -75.0 ps
   capture clock 368.7 ps against launch 418.0 ps

Every cell on the path is SLVT except the four ``BUFx16f`` repeaters. The Vt
swap procedure (``flow/scripts/flavour_swap.tcl``) kept ``BUFx12``,
``BUFx16`` and ``BUFx24`` in their flavour, a rule that the flow guide did not
state. A trial on the same final data with that rule removed, and nothing
else changed, swapped exactly those four cells in one round:

=====================================  ============  ============
                                       final         trial
=====================================  ============  ============
WNS (slow)                             -75.0 ps      -1.0 ps
TNS                                    -509.0 ps     -1.0 ps
hold WNS (fast)                        +6.0 ps       +6.0 ps
SLVT share                             13.5%         13.5%
=====================================  ============  ============

The remaining -1.0 ps is the same path, where only sizing or buffering is
left (``place17904``, a ``BUFx2`` driving 21.9 fF, is its slowest stage). The
rule is gone in 1517a86. Since the setup ECO can now swap a ``BUFx16f``
driver to SLVT, the final ECO's split buffer, which copied an RVT driver and
gave an SLVT driver a ``BUFx12f``, keeps a ``BUFx16f`` or ``BUFx24`` driver's
size in RVT (f388665), as in this run.

The setup ECO and final stage again, with repeater swaps
---------------------------------------------------------

The same stages ran again from r44's original ``repaired.odb`` with the
scripts of f388665 (repeaters of every size may swap; the final ECO's split
buffer keeps a swapped ``BUFx16f`` driver's size in RVT):

=====================================  ============  ============
stage (slow and fast corner)           r45           r45, f388665
=====================================  ============  ============
setup_eco                              -243.3 ps     -194.6 ps
                                       3,618 swaps   3,637 swaps
final ECO, estimate before its route   -3.1 ps       +5.7 ps
final ECO, on its own extraction       -44.3 ps      -2.2 ps
final swaps, before (read back)        -75.0 ps      -33.0 ps
final                                  -75.0 ps      -1.0 ps (2 swaps)
=====================================  ============  ============

The ECO split the same 8 nets. The final swaps' session again read about
31 ps less than the ECO's own session on the same files. The one endpoint left
below zero is ``u_atomic.u_spare_gate.u_icg_clone_15`` at -1.0 ps; every cell
on its path is now SLVT, so no swap is left.

Sizing on the final extraction
------------------------------

``flow/scripts/final_sizing.tcl`` (f5765c7) was written for that case and run
on the final database of the row above, followed by the final swaps:

* It sized 9 cells up to 20 ps of setup margin (RSZ-0051 counts 11 resizes),
  among them ``place17904`` from a ``BUFx2`` to a ``BUFx4f`` and
  ``place16348`` from a ``BUFx2`` to a ``BUFx6f``, and found no hold
  violation. Its estimate read +12.5 ps.
* Its route on the routed wires left 0 violations. Every multi-pin signal net
  has a wire afterwards, and the wires of the sized cells' nets end inside the
  cells' new places (``place17904`` moved one row), read from the database.
* The final swaps read the result back at **+16.5 ps** of setup with hold at
  +6.0 ps and no slew or capacitance pin over its limit; they swapped nothing.
  The SLVT share is 13.5%.

After the sizing, ``make check-top-flat-timing`` on r44's slice and this top
**passes**: setup +0.5 ps at SS (inside ``u_slice3``, the slice's own worst
path), hold +22.3 ps at SS and +6.0 ps at FF in the functional mode, +23.4 ps
and +6.8 ps in shift, insertion 383.6 to 478.2 ps at SS and 247.3 to
326.0 ps at FF, skew 94.6 ps at SS and 78.7 ps at FF.

Flat timing on routed data, hold at SS
--------------------------------------

``make check-top-flat-timing`` on r44's slice and the first final top above (-75.0 ps):

=====  ======  =====  ===========  =================
mode   corner  check  WNS (ps)     failing endpoints
=====  ======  =====  ===========  =================
func   slow    setup  -75.0        18
func   slow    hold   +21.4        0
func   fast    hold   +5.6         0
shift  slow    setup  +4059.3      0
shift  slow    hold   +23.1        0
shift  fast    hold   +6.8         0
=====  ======  =====  ===========  =================

Insertion is 383.6 to 478.3 ps at SS and 247.3 to 326.0 ps at FF, with skew
94.7 ps at SS and 78.7 ps at FF. The check fails only on setup, the path
above. Before the final ECO (the final stage's own output) skew was 107.2 ps at
SS; the ECO's clock floor brought it under the limit.

The bad input ``make case-flat-timing-slow-hold`` ran for the first time, on
r44's final data before the ECO: with the slice's clock net scaled 2,000 times
in the slow SPEF alone, the check failed with "hold in func at slow misses by
180.5 ps on 583 endpoints" (and on setup, insertion and skew), and the case
passed. The same data without the fault gives hold +19.2 ps at SS.

A clean build from the floorplan is not bit-identical at the top
----------------------------------------------------------------

A clean ``make signoff THREADS=8 RECORD=1`` at 7995919 was started before
this trial and stopped after the top's clock tree, once the trial showed the
fix. Its slice matched r44 stage for stage, and its top's netlists matched
r44's up to placement. The top's databases did not: global placement at 11
threads left the legalized HPWL 0.7 um apart (682,450.0 against
682,450.7 um), and detailed placement mirrored 24,898 cells against
24,899. The clock tree stage then reported the same figures as r44 to
0.1 ps. A build of the top from the floorplan can therefore differ in
detail from an earlier one at the same commit and thread count; the slice has
so far repeated exactly.

A second clean run at f388665 (the repeater swaps) was stopped in the top's
global route, since it could not have ended with its release runs inside the
session. Its slice again matched r44's stage for stage up to the setup ECO
(+0.5 ps, hold +6.0 ps). The sizing stage of f5765c7 came after it, so the
next candidate needs a build of its own.

Also run
--------

``make random-sweep FIRST=1 LAST=300`` at 7995919: 0 of 300 seeds failed,
18,186 ordinary requests judged at n + 7, mean figure 0.9121, as on 0c1806d.

The sign-off command on the trial layout
----------------------------------------

``signoff run signoff/crf_top.toml -j 6`` ran on the trial layout after the
sizing (a checkout of f5765c7 with a build folder holding r44's slice and
synthesized top, this top's final database and a GDS streamed from it), not
recorded. It ended ``SIGNOFF FAIL crf_top (not signed off): 28 passed;
failed: levels, record``:

* Every section that judges the layout passed: slack (36 of 36; setup
  +19.1 ps, hold +4.7 ps), corners, electrical, clocks, parasitics, DRC, LVS,
  routing, IR, power, grid, macros, equivalence, gate-level simulation (24 of
  24), bench (15 of 15), coverage and mutants.
* ``levels`` failed because no sign-off run of the slice had judged the
  slice's GDS in that build folder; the slice's own run was not part of the
  trial.
* ``record`` failed on two figures: ``bench_random_requests_per_ns`` 0.9678
  against release 1.0's recorded 0.8738, which moved with the allocator change
  (as in r44), and ``power_mw`` 48.8 against 228.6, because the slices counted
  0 mW without a slice run of their own in the folder.

The layout picture of the trial is ``runs/top_final_r45_trial.png``.

Not run
-------

The correlation checks on this data. The layout is a trial from r44's route,
and the next candidate is built from an empty folder with these stages.

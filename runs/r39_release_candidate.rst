r39: release 1.1 candidate from an empty build folder
=====================================================

.. image:: top_final_r39.png
   :width: 600

*The top after its final stage in r39 (the register files and slices as blocks).*

Run r39 was the candidate run of release 1.1. A clean clone of commit 437a26b
was built into an empty build folder with ``make signoff THREADS=8 RECORD=1``,
in 266.6 minutes, with the committed thread counts (slice 8, top 11). The
commit adds one change to r34's flow: the repair after routing and the top's
final ECO estimate the nets that they add with the wire of a long routed net
(``flow/scripts/long_net_rc.tcl``), and the ECO also splits a new buffer's
net whose estimated slew exceeds the limit divided by 1.3. The release runs
(``signoff run signoff/NAME.toml --release``) were run on the same build
afterwards, each with its own ``--out``.

Both levels pass the sign-off command, and the correlation checks pass at
both levels, but the project's flat timing check of the top fails. The
release is not cut.

==================================== ==========================================================
run                                  result
==================================== ==========================================================
slice sign-off                       ``SIGNOFF PASS crf_slice: 28 passed`` (record not applicable)
top sign-off                         ``SIGNOFF PASS crf_top: 29 passed`` (record not applicable)
slice ``--release``                  ``SIGNOFF PASS crf_slice: 29 passed``
top ``--release``                    ``SIGNOFF PASS crf_top: 30 passed``
project checks, slice                all 5 pass
project checks, top                  6 of 7 pass; ``flat_timing`` fails
==================================== ==========================================================

An earlier slice ``--release`` run, started before make had recorded the run,
failed only its record item (setup 0.8 ps against release 1.0's recorded
35.2 ps, 22.2 ps allowed), because ``runs/signoff.csv`` still held release
1.0's figures. It was run again after the recording.

Correlation
-----------

=================== ===================================== ====================================
level               long nets within 20%, total           endpoints past their margin by 10 ps
=================== ===================================== ====================================
slice               94.1% of 4,292, +0.6%                 none at place (15,556) or tree (15,694)
top                 92.8% of 9,494, +0.7%                 none at place (32,173) or tree (33,168)
=================== ===================================== ====================================

Both checks read the global-route stage's own estimate (``guides_slow.spef``).

Stages
------

====================================  ============  ============  ===========  ===========
stage (slow and fast corner)          slice r39     top r39       top r34      top slew r39
====================================  ============  ============  ===========  ===========
placed (ideal clocks)                 +81.7 ps      +81.8 ps      +81.8 ps     7
cts                                   +53.1 ps      +12.9 ps      +12.9 ps     7
guides_before_repair                  +28.0 ps      -73.5 ps      -28.3 ps     302
guides                                +27.6 ps      +5.5 ps       -7.9 ps      42
guides hold                           +4.3 ps       -8.3 ps       -5.7 ps
repair_before (extracted)             -23.8 ps      -45.1 ps      -63.9 ps     99
setup_eco                             +0.5 ps       +12.0 ps      +2.2 ps      13
after the final ECO                   .             -0.1 ps       -5.6 ps      1
final (after the last swaps)          +0.5 ps       +16.3 ps      +13.8 ps     1
final hold                            +6.0 ps       +3.0 ps       +3.5 ps
====================================  ============  ============  ===========  ===========

The slice is r34's up to its global route. Its repair after routing, with the
long-net wire, added 6 buffers and 22 delay cells, and its final setup is
+0.5 ps in the flow and +0.8 ps at sign-off (+35.2 ps in release 1.0, +1.4 ps
in r34). The top's global route came out differently from r34's on the
slice's new views (302 slew pins before its repair against 257). The top's
repair after routing added 91 buffers and 207 delay cells on the long-net
wire, and its final ECO split 5 nets and buffered 9 more. Neither repair
route stopped on ``DRT-1231``, and ``route_repair.sh`` ran no retry at
either level. Both detailed routes and every route after them left no
violation.

Sign-off figures
----------------

======================== ==================================== =====================================
item                     slice                                top
======================== ==================================== =====================================
setup at SS              +0.8 ps                              +18.3 ps (``u_xbar_alloc.match[8]``
                                                              to ``u_atomic.head_data[22]``)
hold                     +6.1 ps at FF                        +3.2 ps at FF
worst signal slew, SS    0.285 ns                             0.320 ns at ``wire18144/A``
                                                              (limit 0.32)
clock pin slew at TT     44.2 ps                              58.7 ps at
                                                              ``u_atomic.returned_index[4]`` (60)
static IR drop           0.35% VDD, 0.36% VSS                 1.06% VDD, 1.03% VSS
cell area                6,134 um2                            10,676 um2
======================== ==================================== =====================================

Two of the top's items pass at their limit. The flow's own timer reads
``wire18144/A`` at 322.9 ps (2.9 ps over) on the same extraction, while the
sign-off's electrical check reports 0.32 ns and no pin over. The pin is the
input of a placement repeater 137 um from its driver (``wire18145``) on a
scan path to ``u_slice3``.

Flat timing
-----------

``check-top-flat-timing`` fails on two items::

   func   slow    setup     -114.6     -114.6  1
   slow corner: 43663 clock pins, insertion 373.7 to 477.3 ps, skew 103.6 ps

**Setup into the slice's reset register.** The one failing path runs from
``u_reset.slice_rst_n`` through ``wire17790`` and ``wire17789`` to
``u_slice3/rst_n``, where the slice's input hold buffer ``hold7098``
(``HB4xp67``) takes 653.5 ps in flat timing. In the slice's own timing it
takes 149.1 ps at 25 ps of input slew. ``wire17789`` drives both
``u_slice2/rst_n`` and ``u_slice3/rst_n`` up to 206 um away, and the top's
timer reads 780.5 ps of slew at ``u_slice3/rst_n`` and 384.7 ps at
``u_slice2/rst_n``. Nothing flagged them, because the slice's timing model
gives its input pins no ``max_transition`` and OpenSTA applies a library's
default limit to outputs only. The top's own timing on the model showed
+142.3 ps on that path. The views now give each input pin the slice's cell
limit (f5024f9). Read with those views, the final top of r39 has 23 slice
input pins over 320 ps, the worst the two above, then ``u_slice3/scan_in[19]``
at 337.8 ps and ``u_slice0/tl_rsp_data[58]`` at 337.4 ps.

**Skew.** The earliest register was ``u_atomic.returned_index[4]`` at 373.7 ps,
a lone register on the branch net ``clknet_1_1__leaf_clkbuf_region_1_net_regs``
among leaf buffers, and the latest a flop of ``u_slice1`` at 477.3 ps (472.6 ps
in release 1.0). The final ECO's clock floor (378 ps) cannot raise such a
register, since slowing its branch would pass the latest register. The ECO
now gives a register that stays under the floor on a branch net a clock
buffer of its own, and the floor is 383 ps (f5024f9). Run on r39's final
database up to the end of its clock step, it took that register to 387.0 ps in
the top's own timing. The next earliest register in flat timing, at 385.4 ps,
leaves 91.9 ps of skew.

Not run
-------

The hand-off views (``make views``) were not run on this build. The fixes of
f5024f9 have been checked only on r39's databases, as above, and not in a
flow run from the floorplan. The release runs of both levels pass, but the
release is not cut, since the flat timing check fails.

r34: both levels rebuilt with gate clones bounded by spread
===========================================================

.. image:: top_final_r34.png
   :width: 600

*The top after its final stage in r34 (the register files and slices as blocks).*

Run r34 built the slice and the top from an empty build folder at commit
abab5e7, which adds one rule to the clock tree step: a clock gate is also
cloned where its flops spread over more than 60 um of half-perimeter
(``gate_group_span``, both levels). Everything else is the flow of r33, with
the block's RC table and the committed thread counts (slice 8, top 11). The
commands were ``make slice-final slice-views top-guides``, then
``make check-slice-correlation``, a trial sign-off of the slice
(``signoff run signoff/crf_slice.toml -j 2``, not ``--release``), and
``make top-final`` with nothing else routing beside it. The last swaps were
then run by hand on that final database (``final_swaps.tcl`` of 3673dce), and
the whole final stage once more from the repaired database with the scripts
of c180b39 (``final.tcl``, ``final_eco.tcl``, ``final_swaps.tcl``,
``gds.tcl``), because make would have rebuilt the slice and the whole top for
the new stamps of the shared swap procedure. It is a trial, not a release run.

Gate clones of the slice
------------------------

In r33 the slice's trial sign-off failed on 13 clock pins of
``u_link_rx.stage_clock_clone_7`` at 68.9 ps of slew at TT, against 60 ps.
A probe of the clock tree stage listed the gates by their worst clock pin
slew at the slow corner. Two clones stood out, each over flops far apart,
because the split halved a gate's flops by count along one axis and stopped
once a group held 16, however wide it spread in the other::

   77.4 ps u_link_rx.stage_clock_clone_7   pins  16 hpwl   82.7 um
   62.3 ps u_issue.output_clock_clone_7    pins   8 hpwl  109.6 um
   52.0 ps u_order_table.g_overflow[27].hash_clock  pins 16 hpwl 58.6 um

The second drove four flops near (79, 110) um and four near (15, 74) um. The
split now goes on halving while a group spreads over more than 60 um, which
leaves the gates of 59 um, at 52 ps, as they are.

============================================  ==========  ==========
slice, slow corner                             r33         r34
============================================  ==========  ==========
clock pin slew after the tree                  77.4 ps     52.0 ps
clock pin slew, final                          86.2 ps     57.3 ps
clock pin slew at TT, sign-off                 68.9 ps     44.2 ps
============================================  ==========  ==========

Slice
-----

============================  ==========  ==========  ===========
stage (slow and fast corner)  setup WNS   hold WNS    slew pins
============================  ==========  ==========  ===========
placed (ideal clocks)         +81.7 ps                0
cts                           +53.1 ps    +6.8 ps     0
guides_before_repair          +28.0 ps    -1.6 ps     0
guides                        +27.6 ps    +4.3 ps     0
repair_before (extracted)     -23.8 ps    +4.1 ps     44
setup_eco                     +1.1 ps     +6.0 ps     0
final                         +1.1 ps     +6.0 ps     0
============================  ==========  ==========  ===========

The repair route ran once, with no ``DRT-1231`` and no retry. Before it, the
repair stage took out the wires of 4 nets with 5 wire ends on pins away from
their access points::

   Pin access: 5 wire ends on pins away from their access points, on 4 nets
   Repair: wires of 4 nets that end on pins away from their access points taken out to route again

The correlation check of long nets passes::

   total wire capacitance: estimate 54.94 pF, extracted 54.62 pF, +0.6% (limit 5%)
   nets over 20 um: 4292, 4038 (94.1%) within 20% (at least 90% needed)
   place: 15556 endpoints met the 80 ps margin, 0 of them miss setup by more than 10 ps after extraction, 0 not found there
   cts: 15694 endpoints met the 50 ps margin, 0 of them miss setup by more than 10 ps after extraction, 0 not found there
   CHECK correlation PASS

The trial sign-off passes every section but the record, which compares with
release 1.0's figures and fails on any new layout::

   fail setup_slack_ns: 0.001354, recorded as 0.035226 (within 0.0222)
   SIGNOFF FAIL crf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +1.4 ps, hold +6.1 ps, clock slew 44.2 ps at TT,
workload 3.6004 requests/ns, cell area 6134 um2.

The slice meets setup by 1.4 ps only. It reaches global route at +27.6 ps
and loses 51 ps to extraction. A probe timed every endpoint within 60 ps of
failing on the stage's own estimate (``guides_slow.spef``) and on the routed
extraction. Of the 362 endpoints under 60 ps at global route, 60 lose more
than 30 ps, and 57 of those are bit 1 of the ready queue's link entries
(``u_ready_queue.g_link[*].link_entry[1]``). Their paths share the net of
``place4270`` (``BUFx6f``, 39 loads), whose wire delay to the far load grows
from about 100 to 140 ps once routed::

   global route   39   39.6  117.1   72.1  993.9 ^ place4270/Y (BUFx6f_ASAP7_75t_R)
                   1    1.2   33.5  122.8 1116.7 ^ _48260_/Y (AO32x1_ASAP7_75t_R)
   extracted      39   42.6  123.8   69.0 1013.1 ^ place4270/Y (BUFx6f_ASAP7_75t_R)
                   1    1.1   33.2  161.8 1174.9 ^ _48260_/Y (AO32x1_ASAP7_75t_R)

The table corrects a net's capacitance, which is 7% higher here, but not the
length and layers of a high-fanout tree that the detailed router lays
differently from the global route. The median loss of the 362 endpoints is
10.9 ps, within the stage's 30 ps margin. The setup ECO of the route stage
closes the rest by 82 flavour swaps.

Top
---

============================  ==========  ==========  ===========
stage (slow and fast corner)  setup WNS   hold WNS    slew pins
============================  ==========  ==========  ===========
placed (ideal clocks)         +81.8 ps                7
cts                           +12.9 ps    +5.4 ps     7
guides_before_repair          -28.3 ps    -10.2 ps    257
guides                        -7.9 ps     -5.7 ps     27
repair_before (extracted)     -63.9 ps    -1.6 ps     85
setup_eco (1052 swaps)        +2.2 ps     +5.3 ps     64
final ECO, first version      -12.6 ps    +3.5 ps     3
final ECO, hop limit          -5.6 ps     +3.5 ps     3
final swaps (9)               +13.8 ps    +3.5 ps     3
============================  ==========  ==========  ===========

The figures from the final ECO on are those of a new session that reads the
final extraction. The ECO's own session reports the hold and port paths
against the clock latency of before its clock changes (+6.0 ps of hold where
a new session reads +3.5 ps), so its last line is not the one to judge by.

The global route ended at -7.9 ps, against -17.2 ps in r33 and -2.8 ps in
r30, and the detailed route was started on it. The tree's worst clock pin
(70.1 ps at the slow corner after the tree) is ``u_atomic.returned_index[4]``,
a lone flop that the tree builder left on a branch net among twelve leaf
buffers, 30 um from their driver. Its edge is 63.9 ps at the slow corner after
routing, and the sign-off's clocks section has not been read for it yet (see
below). The detailed route ended with no violation, and the repair route ran
once with no ``DRT-1231``, after the repair stage took out the wires of 4 nets
with ends on pins away from their access points.

The top's final ECO (``flow/crf_top/final_eco.tcl``) then lost setup on its
own new buffers. Its estimate before its route gave +13.9 ps, and the route
left -12.6 ps on paths from ``u_atomic.returned_index[4]`` through a new
repeater ``wire23679``. It also left a new repeater ``wire23677`` 168 um from
its load, routed 200 um long, 90% on M2 and M3, at 383 ps of slew. The cause
is the ECO's wire estimate, 1.3 times the stage's mean signal resistance and
capacitance, which r31 set against the platform's mean signal resistance of
0.0323 kohm/um. The block's table gives 0.0239 kohm/um, 26% less, so the ECO
now spaces its repeaters about 15% further apart than in r31.

Two changes followed, both tried on this top from its repaired database:

* The final stage ends with threshold-voltage swaps on its own extraction
  (``flow/scripts/final_swaps.tcl``), with the rule of the route stage's setup
  ECO, which now shares one procedure with it. The first version of the ECO
  went from -12.6 to +6.3 ps with 23 swaps, the second from -5.6 to +13.8 ps
  with 9.
* The ECO also splits every net of a buffer that it added whose farthest load
  lies more than 120 um from the buffer. It split 6 such nets.

Three slew pins remain, all on wires that the estimate judges within the
limit::

   u_xbar_out2.cp_req_valid$_SDFF_PP0_/SE  320.00  373.03  -53.03 (VIOLATED)
   u_xbar_out3.cp_req_valid$_SDFF_PP0_/SE  320.00  372.98  -52.98 (VIOLATED)
   wire17819/A                             320.00  321.34   -1.34 (VIOLATED)

The first two are the far end of a scan enable net that the ECO gave a new
``BUFx24`` (``wire23688``), reaching 17 loads up to 112 um away. The third is
a 195 um hop between two repeaters that the repair after routing inserted.
The hop limit therefore does not hold the slew. It needs an estimate of the
resistance that such nets really get: the mean signal resistance of the table
is fitted over all nets, while the router lays these long nets mostly on M2
and M3. That is the next change, to the wire estimate that the repair stages
use for the nets that they add, and it was not made in r34.

The top's correlation check passes on the stage's own estimate::

   total wire capacitance: estimate 151.15 pF, extracted 149.74 pF, +0.9% (limit 5%)
   nets over 20 um: 9481, 8748 (92.3%) within 20% (at least 90% needed)
   place: 32173 endpoints met the 80 ps margin, 0 of them miss setup by more than 10 ps after extraction, 0 not found there
   cts: 33168 endpoints met the 50 ps margin, 0 of them miss setup by more than 10 ps after extraction, 0 not found there
   CHECK correlation PASS

The top's trial sign-off (``signoff run signoff/crf_top.toml -j 8``) fails
only on those slew pins and on the slice's trial verdict, which the levels
section reads::

   fail slew/func/SS: 3 pins over; worst u_xbar_out2.cp_req_valid$_SDFF_PP0_/SE 0.3611 ns (at most 0.32)
   fail crf_slice: build/signoff/crf_slice.s11/report.json says FAIL
   SIGNOFF FAIL crf_top (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Its clocks, slack, IR, DRC, LVS, bench, gate-level and mutant sections pass:
setup +14.8 ps, hold +6.1 ps, workload 3.6004 requests/ns.

Fitting the table on r34
------------------------

``make rc-table SLICE_RUN=r34 TOP_RUN=r34``, written to a scratch file, fits
the table again on these layouts. The make target had lost its arguments at
the commas of its call since e24c4c1, so r32's table was written by the
script itself; the target now passes them. The fit does not move: each
layer's resistance is the same to 0.1%, and its capacitance at its mean
crowding changes by -0.8% to +0.9% on M2 to M6 and +2.8% on M7. On r34 the
new fit holds 94.0% and 92.4% of long nets where the committed table holds
94.1% and 92.3%, so the committed table stays, and no second fit is run::

   fit                                                        crf_slice                 crf_top
   all nets, with the crowding term               94.0% total  +0.4%   92.4% total  +1.0%
   fitted on the first half, tested on the second 94.6% total  +0.5%   92.5% total  +1.0%
   fitted on the second half, tested on the first 93.5% total  +0.3%   92.3% total  +1.0%
   crf_top tested on a fit to the other levels: 85.9% of long nets within 20%, total +1.2%
   resistance: fitted to 30023 nets, median error 0.0%, 100.0% within 20%, total +0.0%

The resistance fit matches extraction per layer, so the slew misses above
come from the layer mix of long nets, not from a layer's resistance.

Checks of the changes
---------------------

The route stage's setup ECO, run with the shared swap procedure on the
slice's repaired database of r34, wrote the same 82 swaps as before, byte for
byte. The final swaps were seen to act on the top (23 and 9 swaps). They were
not run on the slice in r34, whose final WNS of +1.1 ps leaves them nothing
to swap.

What was not run
----------------

* A release run. The next one must start from an empty build folder at a
  commit that fixes the top's three slew pins.
* The final swaps on the slice, and a make rebuild of either level with the
  shared swap procedure (the top's final stage ran by hand).
* A fix for the lone flop that the tree builder left on a branch net at the
  top; its edge passes the clocks section at TT.

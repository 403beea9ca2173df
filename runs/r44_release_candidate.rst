r44: release candidate with the allocator change, stopped by the top's setup after routing
=========================================================================================

Run r44 is the release candidate build with the allocator change
applied (08f3471), the register slave's mend after a three-cycle reset
(8ba041c), the flat timing fixes of f5024f9 and the flat timing check with
hold at SS (5d79898). A clean clone was built into an empty build folder with
``make signoff THREADS=8 RECORD=1``, with the committed thread counts (slice
8, top 11).

The first attempt, at 5d79898, stopped in the top's detailed placement
(``DPL-0036``). The placer's repair had left a ``BUFx16f`` (``wire19933``)
30 um inside ``u_slice0``, on a net from the strip to the west area, and the
first legalization ran with the default reach of about 27 um. Commit 89c342c
gives both legalizations the top's reach of 150 um. On the failed attempt's
database it placed with +80.2 ps (4 threads). The run was then started again
from an empty folder at 89c342c. Its checkout moved to 0c1806d during the
top's detailed route. The commits between change only the testbench, the
bench's make targets and run records, which no flow stage reads.

Result
------

The slice is the same as r39's, stage for stage (final +0.5 ps of setup,
+6.0 ps of hold, 38,592 cells synthesized). The top routes clean, but its
setup collapses in the repair after routing, and the setup ECO and the final
stage leave it at -243.3 ps. The release is not cut, and the top's sign-off
was not judged at the time of this record.

=====================================  ============  ============  ===========
stage (slow and fast corner)           top r44       top r39       slew r44
=====================================  ============  ============  ===========
synthesis, cells                       51,416        50,786
placed (ideal clocks)                  +80.2 ps      +81.8 ps      0
cts                                    +48.5 ps      +12.9 ps      6
guides_before_repair                   -31.6 ps      -73.5 ps      298
guides                                 -4.4 ps       +5.5 ps       32
guides hold                            +0.7 ps       -8.3 ps
routed                                 0 violations  0 violations
repair_before                          -46.4 ps      -45.1 ps      89
setup_eco_before                       -312.6 ps                   15
setup_eco                              -243.3 ps     +12.0 ps      15
final, before its ECO                  -243.3 ps                   15
=====================================  ============  ============  ===========

Cause, as far as traced
-----------------------

The repair after routing fixes slew on the routed wires (97 buffers in 94
nets) and hold (97 delay cells), legalizes them and routes the 211 changed
nets again. It does not repair setup. Two of its slew buffers, both
``BUFx16f``, sit half way along nets from the atomic unit and the allocator's
registers near x = 170 um to loads in the strip near x = 300 um, and their
routed nets are slow. From ``setup_eco.spef`` (slow corner):

::

   wire25394/Y (BUFx16f)   ->  _57339_/B (NOR2x2)      wire 132.1 ps, slew at the pin 398.5 ps
   wire25377/Y (BUFx16f)   ->  place17904/A (BUFx2)    wire 153.4 ps, slew at the pin 461.6 ps

Both slews are over the cells' 320 ps limit, and they make the 15 slew pins
of the stage. The worst path runs from ``u_atomic.take_ready`` through both
nets to the enable of the atomic unit's spare clock gate clones
(``u_atomic.u_spare_gate.u_icg_clone_*``), and 55 endpoints miss, the
allocator's ``match`` and ``port_pass`` registers among them. On the routed
database before the repair, the same gate's worst path came from
``u_xbar_alloc.match_take[0]`` at -46.4 ps, with the nets unbuffered.

The repair estimates the nets that it adds with 0.0378 kOhm/um and
0.1967 fF/um of Steiner length. The extracted nets match that wire per
micron but are long:

=============== ============ ============== ==========================
net             wire (fF)    resistance     wire at 0.1967 fF/um
=============== ============ ============== ==========================
``net25394``    39.1         8.16 kOhm      about 199 um, 41 Ohm/um
``net25377``    43.5         9.71 kOhm      about 221 um, 44 Ohm/um
=============== ============ ============== ==========================

So the layers are as estimated and the length is not: one buffer drives about
200 um of routed tree, while its farthest load lies about 110 um from it.
The final ECO's own estimate reported -3.1 ps after its changes, on the same
database, which the cause above does not explain; it was not traced.

Trial: the final ECO's split in the repair
------------------------------------------

The final ECO splits each net of a new buffer whose farthest load lies beyond
120 um or whose estimated slew exceeds the limit divided by 1.3. A trial gave
the repair after routing the same step (b09d0a0) and ran it again on r44's
routed database, followed by the setup ECO, at 11 threads. It split 5 nets,
but neither of the two above, because both lie inside 120 um and inside the
slew ceiling on the estimate. The new route laid ``net25394`` longer still
(53.0 fF), and the top got worse:

=====================================  ============  ============
stage                                  r44           trial
=====================================  ============  ============
setup_eco_before                       -312.6 ps     -483.0 ps
setup_eco                              -243.3 ps     -414.2 ps
slew pins                              15            28
=====================================  ============  ============

The step was reverted (1f2775a). The split's rule cannot see a net whose
route runs almost twice its Steiner length.

What next
---------

The allocator change lengthens nets between the atomic unit in the west area
and the allocator in the strip, and the router lays two of them at nearly
twice their estimated length. The next step is to read why: the congestion
and the route of ``net25394`` and ``net25377`` on the layout, from r44's
routed database. The repair after routing also adds these buffers with no
check of setup, which the stage leaves to the Vt swaps, and a setup check on
the cells that it adds would have refused them. Either change should be
judged at the repaired stage from r44's routed database before a new build.

Not run or not judged
---------------------

* The top's sign-off, the flat timing check (hold at SS included, and its
  new bad input) and the correlation checks of this layout. Make was stopped
  in the top's final stage, since the layout missed setup by 243.3 ps, to
  free the machine for the trial above.
* A slice ``--release`` run, started on the slice's final data before make
  had recorded the run, passed every section but its record item
  (``bench_random_requests_per_ns`` 0.9678 against release 1.0's recorded
  0.8738). The random test's figure moved with the allocator change, so the
  item needs the run recorded first, as in r39.

r22: slew repair on the extracted slice
=======================================

Run r20 left one item open in the slice's whole sign-off run, on the layout of
commit 7f66f4b::

   fail slew/func/SS: 1 pins over; worst r2_data[46]$_DFF_P_/D 0.3228 ns (at most 0.32)

The branch was first brought up to main (``git merge --ff-only main``, to
commit 32cc688), whose only new flow change is the top's clock trunk in
``cts.tcl`` and ``clock_trunk.tcl``. Both act only when a level sets
``clock_regions``, which the slice does not. The slice's stages were therefore
marked as built once, without running them::

   make -t slice-final -o build/tech/tech.tcl -o build/tech/layer_rc.tcl \
     -o build/tech/layout_files.tcl -o build/tech/make_tech.log

The slice was then rebuilt from its routed database at commit 9179040 and
signed off::

   make slice-final THREADS=6 -o build/tech/tech.tcl -o build/tech/layer_rc.tcl \
     -o build/tech/layout_files.tcl -o build/tech/make_tech.log
   signoff run signoff/crf_slice.toml -j 6 --out build/signoff/slice_r22

The ``-o`` options are needed on every ``make`` in this build folder. There
``make_tech.log`` is 4 ms newer than ``tech.tcl``, and without them ``make -n``
lists every stage of the slice from synthesis.

Cause
-----

The pin's net ``r1_data[46]`` runs 84 um straight up M5 from an ``INVx1``
(``_54687_``) to the flop. The global route repair, which works to 20% inside
the limit, read the net on its estimate and left it alone. The estimate at
global route and the extraction of the routed database (``routed.spef``) read
it as follows at the slow corner:

==================== ================= ==================
source               wire capacitance  slew at ``D``
==================== ================= ==================
route estimate       14.6 fF           236 ps
extraction           19.1 fF           323 ps
==================== ================= ==================

The resistance is close in both, 1.6 kohm for 84 um of M5 in the layer table
against 1.7 kohm extracted, so the difference is capacitance. Of the extracted
19.1 fF, 15.1 fF is coupling to ``net5204`` (6.3 fF) and ``net5205``
(8.9 fF). These are two more ``r2_data`` bits, whose M5 wires lie on the
tracks on either side of it, 48 nm away, for 57 and 81 um. The estimate takes
one average capacitance per micron of M5, which is low for a wire with
neighbours on both sides over its whole run.

Fix
---

``route_repair.tcl`` now runs ``repair_design`` on the extracted wires to 10%
inside the slew and capacitance limits, with the case analysis on ``scan_en``
released as in ``route_guides.tcl``. It runs before the hold repair, so the new
buffers are legalized and routed in the same pass as the delay cells. A trial
on r20's routed database found the one violation and put two ``BUFx2`` on
``r1_data[46]``, and nothing else.

Results
-------

The stage lines before (r20, commit 7f66f4b) and after (commit 9179040)::

   repair_before: WNS 26.5 ps, TNS 0.0 ps, hold WNS -1.6 ps, TNS -1.6 ps (corners slow and fast, propagated clocks), 1 slew and 0 capacitance violations
   Repair: 24 cells added on the extracted wires
   final: WNS 26.3 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 1 slew and 0 capacitance violations

   repair_before: WNS 26.5 ps, TNS 0.0 ps, hold WNS -1.6 ps, TNS -1.6 ps (corners slow and fast, propagated clocks), 1 slew and 0 capacitance violations
   Repair: 2 buffers for slew and capacitance and 24 delay cells for hold added on the extracted wires
   Route: 0 violations left by the router after the repair
   Clock: 7229 flops at 145.8 to 215.6 ps, 4 macro clock pins at 191.5 to 201.9 ps, insertion at most 215.6 ps, spread 69.8 ps, clock pin slew at most 63.2 ps (slow corner, late)
   final: WNS 26.5 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations

The router's second run took 14.4 minutes at 6 threads. In ``final.spef`` the
inverter now drives 0.6 fF to the first buffer, and the two buffers drive
6.5 and 7.6 fF. Setup on the pin went from 776 to 821 ps of slack.

The whole sign-off run, with ``signoff/pending`` as it stood before this run::

   pass slew/func/SS: 0 pins over; worst output582/A 0.2825 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst _61991_/B2 0.2234 ns (at most 0.32)
   pass setup/func/SS: 0.026542 ns (at least 0), r2_entry[4]$_DFF_P_/QN to u_ready_queue.g_link[67].link_entry[5]$_DFF_P_/D
   pass hold/func/FF: 0.005005 ns (at least 0), scan_in[32] to u_entry_pool.g_entry[23].slot[3]$_DFF_P_/SI
   fail pending/slew/*: nothing fails under the pending row crf_slice:electrical:slew/*: remove the row
   SIGNOFF FAIL crf_slice (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The slew row of ``signoff/pending`` was removed, as the run asked, at commit
8092a86, and the whole sign-off was run again on the same build::

   signoff run signoff/crf_slice.toml -j 6 --out build/signoff/slice_r22_pending

   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        36 of 36 items passed, 432 s
   SIGNOFF PASS crf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of the first run (setup 26.5 ps at SS, hold 5.0 ps at
FF, 312,117 um of wire).

=============================== ================ ================ ==============
figure                          r20              r22              limit
=============================== ================ ================ ==============
setup WNS at SS                 +26.3 ps         +26.5 ps         0
hold WNS at FF                  +5.5 ps          +5.0 ps          0
pins over the slew limit, SS    1                0                0
worst slew at SS                322.8 ps         282.5 ps         320 ps
IR drop, VDD and VSS            0.40%, 0.44%     0.40%, 0.44%     1%
wire length                     312,128 um       312,117 um
cell area                       6,129 um2        6,130 um2
=============================== ================ ================ ==============

Hold at FF fell by 0.5 ps in sign-off on the same scan input path, although
the flow's final report reads 6.0 ps. The cause was not traced.

What was not checked
--------------------

* The worst slew at SS is now ``output582/A`` at 282.5 ps, under the repair's
  margin of 288 ps. The wires of the buffers that the repair stage adds are
  first extracted in the final stage, and nothing repairs them after that.
* The estimate in the table was taken again from ``guides.odb`` with
  ``estimate_parasitics -global_routing``. That session warned of missing
  routes to pins on other nets until it reached its limit of 1,000 messages, so
  it was not used for any other net. The guides of ``r1_data[46]`` run whole
  from the driver's pin to the flop's.
* Other nets that run beside neighbours over a long distance were not listed.
  The estimate's error on them is the same as in the ``slice_correlation`` row
  of ``signoff/pending``.
* The top was not rebuilt or timed flat on the new slice, and the slice's views
  were not written again.
* The project's own checks (``make checks-slice``) were not run on this build.

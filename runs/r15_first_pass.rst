r15: first pass through the clock tree and routing
===================================================

The slice was taken from the RTL of the three ready queues (commit 5f7c3c8,
the same slice RTL as 60301c7) through placement, clock tree and global route
with ``make slice-guides THREADS=3``, then into detailed route with
``make slice-final THREADS=9`` at commit 3b0d96c. The top was taken through
placement and into its clock tree with ``make top-guides THREADS=3
SLICE_VIEW_STAGE=guides`` on the RTL of commit 798a5a5, with the slice's views
written from its global-routed database. The pictures are
``runs/slice_placed_r15.png`` and ``runs/top_placed_r15.png``.

Slice
-----

::

   placed: WNS 77.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   Clock: 7229 flops at 308.2 to 350.7 ps, 4 macro clock pins at 364.7 to 382.3 ps, insertion at most 382.3 ps, spread 74.1 ps (slow corner, late)
   cts: WNS 0.1 ps, TNS 0.0 ps, hold WNS 13.2 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations
   Clock: 7229 flops at 319.1 to 371.6 ps, 4 macro clock pins at 373.0 to 390.8 ps, insertion at most 390.8 ps, spread 71.8 ps (slow corner, late)
   guides: WNS -0.6 ps, TNS -0.6 ps, hold WNS -2.0 ps, TNS -2.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations

=========================================== ================ ================
figure                                      after the tree   global route
=========================================== ================ ================
setup WNS at SS                             +0.1 ps          -0.6 ps
hold WNS at FF                              +13.2 ps         -2.0 ps
insertion delay, flops and register files   308 to 382 ps    319 to 391 ps
spread of the clock arrivals                74.1 ps          71.8 ps
overflow                                    not run          0
=========================================== ================ ================

Global route leaves M2 at 48% and M3 at 59% of their resources after the
adjustments, M4 and M5 near 30% and M6 under 2%. The clock tree holds 2,630
cells, most of them BUFx12 buffers below the 463 clock gates.

The detailed router's first pass took 52 minutes at 9 threads and left 14,249
violations, most of them on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      139    328      0   1564      0    260      0    225      0      6
   Recheck              6   1993      0   1535      0    531      0    108      0      1
   Short                0    811     38    426     27    190     53    213      0      0
   eolKeepOut           0   3366      0    657      0    478      0     51      0      0

An earlier trial of the same stages on the slice before the ready-queue change
took 64 minutes for the first pass at 6 threads and about as long for the
second. Fillers placed before routing, and more reserve on M2 and M3 at global
route, did not change the rate. The route stage is bounded to the router's
first passes (``route_end_iteration`` in the slice's settings) until the cause
is found, so that the final database, GDS and sign-off can run. The bound of
1 still runs a second pass, which was under way when this record was written.

Top
---

::

   Outline: cells 8562 um2, macros 702 um2, slices 92.93 x 147.69 um, west 100.87 um, strip 50.00 um, core 504.85 x 202.23 um (2.50:1)
   Scan: 14688 flops in 56 chains of at most 263
   placed: WNS 70.6 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   cts_tree: WNS -222.0 ps, TNS -45762.5 ps, hold WNS -170.7 ps, TNS -238951.7 ps (corners slow and fast, propagated clocks)

The top's tree was built against the slices' internal clock latency from
their views, and its own flops come out late. In an earlier trial on the same
stages the top's flops were clocked at about 700 ps, over the limit of 595 ps.
The slice's own insertion of up to 391 ps, against its budget of 220 ps, is
the cause. Shorter trees below the slice's clock gates, or stronger gates, are
the next step.

What was not run: detailed route to the end, antenna repair after routing,
fill, GDS, extraction, the slice's views from a routed database, both whole
sign-off runs, flat timing, the correlation scripts and the scan shift and
reset checks on routed netlists.

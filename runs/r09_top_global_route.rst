r09: top placement and global route after the two-phase response match
======================================================================

``make top-route-estimate`` at commit a4541ac (6 threads) rebuilt the slice's
views and took the top through global route with the response allocator of run
r07. The layout picture under ``runs/top_placed.png`` is from this run.

::

   Outline: cells 8513 um2, macros 702 um2, slices 90.18 x 143.10 um, west 102.60 um, strip 50.00 um, core 493.51 x 197.64 um (2.50:1)
   global_place: WNS -355.0 ps, TNS -93768.3 ps (slow corner, ideal clocks), 14344 slew and 0 capacitance violations
   Scan: 14560 flops in 56 chains of at most 260
   SLVT: 2490 of 56132 cells, 4.4% (limit 35%)
   placed: WNS 47.2 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   global_route: WNS -92.8 ps, TNS -9189.0 ps (slow corner, ideal clocks), 445 slew and 0 capacitance violations
   Strip: 1435 wires across the centre of a 51.30 um strip on 3200 tracks (45%)

================================ ============== ==============
figure                           r05            r09
================================ ============== ==============
top's own cells, synthesized     49,964         50,705
placed WNS at SS, ideal clocks   +81.5 ps       +47.2 ps
global-route WNS                 -203.5 ps      -92.8 ps
global-route TNS                 -22,180 ps     -9,189 ps
overflow                         0              0
wires across the strip's centre  1,302 (41%)    1,435 (45%)
================================ ============== ==============

The worst endpoints are still the request allocator's arbiter state and match
registers (``u_xbar_alloc.g_destination[1].u_arbiter.ahead[1]``, -92.8 ps).
No repair runs after global route yet, so the figure is what placement's wire
estimate missed on the strip's long wires. The strip keeps its height. The
top's own cell count is now 50,705, close to the 51,000 that sign-off's size
check allows (1.5 times the specification's 34,000, buffers aside), and is an
open item.

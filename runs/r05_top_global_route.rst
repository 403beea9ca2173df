r05: top placement and global route on the slice's views
========================================================

The top ran through placement and one global route on the consolidated stage
scripts, reading the slice's LEF and Liberty views written from its placed
database of run r03. The response stage now captures the coprocessor responses
at the pins, which removed r04's worst paths.

.. image:: top_placed.png
   :width: 600

::

   cells 8484 um2, macros 702 um2, slices 90.18 x 143.10 um, west 102.60 um, strip 50.00 um, core 493.51 x 197.64 um (2.50:1)
   global_place: WNS -175.4 ps, TNS -7017.9 ps (slow corner, ideal clocks), 14500 slew and 0 capacitance violations
   repair: WNS 75.9 ps, TNS 0.0 ps (slow corner, ideal clocks), 1 slew and 0 capacitance violations
   placed: WNS 81.5 ps, TNS 0.0 ps (slow corner, ideal clocks), 1 slew and 0 capacitance violations
   global_route: WNS -203.5 ps, TNS -22179.7 ps (slow corner, ideal clocks), 273 slew and 0 capacitance violations

The global route has no overflow on any layer (total usage 19.5%, M4 the
fullest at 28.4%). Across the centre of the crossbar strip it counted::

   Strip: M2 carries  295 wires across the centre on 1330 tracks (22%)
   Strip: M4 carries  578 wires across the centre on 1069 tracks (54%)
   Strip: M6 carries  429 wires across the centre on  801 tracks (54%)
   Strip: 1302 wires across the centre of a 51.30 um strip on 3200 tracks (41%)

The 1,302 wires are close to the plan's count of about 1,280, and they fill
41% of the strip's tracks, so the strip keeps its planned height of about
50 um (review finding 10). The picture shows the crossbar's cells pulled above
slices 0 to 2 and few above slice 3; the port stages are not yet held near
their pins.

Setup slack falls from +81.5 ps at placement to -203.5 ps at global route. The
worst endpoints are the request allocator's arbiter state
(``u_xbar_alloc.g_source[1].u_arbiter.ahead[0]``, -203.5 ps), whose path runs
from the slices' ``tl_req`` opcode bits through the ``PORT_MAP`` lookup and both
arbiter phases, across the width of the strip. That is an RTL matter, because
the allocator computes each match one cycle ahead, and the path crosses the
strip twice. It is the first item of the next round.

The top's own logic synthesized to 49,964 cells (14,560 flops), within the
1.5 times 34,000 that sign-off allows and about three times the plan's
estimate. The scan stage stitched 56 chains. Hold, the clock tree and routing
were not run.

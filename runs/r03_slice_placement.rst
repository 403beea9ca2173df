r03: slice placement at ENTRIES = 96
====================================

The slice ran from synthesis to a detailed-placed, scan-stitched database with
``make slice-place slice-check`` at commit 9e065e4.

.. image:: slice_placed.png
   :width: 300

The floorplan script sized the core from the synthesized area and the macros at
54% with 10% allowed for repair cells::

   Outline: cells 5068 um2, macros 1124 um2, growth 10%, core 88.02 x 140.94 um (1.60:1) at 54%, die 90.18 x 143.10 um
   global_place: WNS -7.9 ps, TNS -15.8 ps (slow corner, ideal clocks), 7556 slew and 0 capacitance violations
   Scan: 7089 flops in 40 chains of at most 178
   repair: WNS 80.4 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   placed: WNS 81.8 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   FLOORPLAN CHECK PASS

================================ ================ ================
figure                           r02 (128)        r03 (96)
================================ ================ ================
synthesized cells                44,365           34,504
flops                            8,885            7,089
core (um)                        97.3 x 155.5     88.0 x 140.9
utilization after placement      52.4%            52.4%
SLVT share                       0.5%             0.1%
longest chain (flops)            223              178
placed WNS at SS, ideal clocks   +83.6 ps         +81.8 ps
================================ ================ ================

The worst endpoints after placement are the reorder buffers' group counts and
the entry pool's location registers, both fed by the S2 decision. The outline
is about 1.25 times the plan's 79 x 126 um, because the slice has about 1.6
times the estimated cells. Hold, the clock tree, routing and extraction were
not run, so the slack is that of ideal clocks and estimated wires.

r04: first top placement
========================

The top ran through detailed placement on its planned floorplan with two
stand-ins: a slice LEF and Liberty derived from the slice's floorplan settings
and port budgets (no slice database existed yet), and a stand-in for the atomic
unit's table logic, which was still being written.

::

   cells 8014 um2, macros 702 um2, slices 80.68 x 127.71 um, west 100.87 um, strip 50.00 um, core 456.30 x 182.25 um (2.50:1)
   placed: WNS -61.1 ps, TNS -5399.1 ps (slow corner, ideal clocks), 12965 slew and 0 capacitance violations

The five worst paths all started at coprocessor response inputs
(``cp3_rsp_valid``, ``cp2_rsp_tag[7]``) and ran through about 20 logic levels
into the response stage's credit counter ``u_rsp_in3.owed``. With 610 ps of the
cycle spent outside the top, these inputs must be captured in a register at the
pin, which is an RTL change in ``crf_rsp_in``. The 12,965 slew violations came
from the unbuilt clock net and from ``scan_en``, which has about 13,000 sinks
and was not buffered because it is under case analysis. A global route of this
database stalled in overflow removal and was stopped, so the crossbar strip's
height is still the planned 50 um and review finding 10 is open.

A later reading of the floorplan script found that its query for the slices
matched nothing in this run, so the cluster-link pins were not placed under
their slices (some stood on the north edge). The figures above therefore come
from a wrong pin placement as well as from stand-in views. The floorplan check
now catches this case, and run r05 has the pins where the plan puts them.

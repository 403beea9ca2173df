r48: the stream's via names and pin shapes, from an empty build folder
=====================================================================

.. image:: top_final_r48.png
   :width: 600

*The top after its final stage in r48 (the register files and slices as blocks).*

Run r48 builds both levels again, from an empty build folder on a new
machine, after two faults were found in the streams of release 1.1
(93f9f31) that neither the router nor the sign-off command showed:

* **M6 bends at the top's register files.** The top's stream broke
  M6.AUX.3 ("M6 may not bend") at (59.948, 28.833), (74.312, 28.833) and
  (88.676, 28.833) um, one place above each register file. The grid builder
  names a generated via by its layers, cut count and cut pitches alone, so the
  slice's and the top's M5 to M6 grid vias are both ``VIA56_4_2_66_58``, with
  M6 enclosures of 278 and 270 nm. The stream stage let the slice's stream
  replace cells of the same name, so the top's via was drawn with the slice's
  enclosure, 3 nm below the edge of the top's M6 strap. The database and its
  DEF held the right via.
* **Gaps at the slices' top-edge pins.** The slice's router ends each
  top-edge pin's wire at its access point, 40 nm inside the outline, and the
  top's router ends its wire on the pin that the slice's LEF gives, 13 nm
  beyond that. The stream drew the pin shape on the pin purpose
  (datatype 251) alone, so on the drawn M5 the two wires stood 13.0 nm apart,
  end to end, at 840 places.

The fixes, both in ``flow/scripts/gds.py``: each level's own via cells are
named ``LEVEL_VIA_...`` before a block's stream is merged, and the stage fails
if a merge redraws one of them; and each level's pin shapes are drawn on their
metal layers as well. The new project check ``metal_shapes`` reads every M4 to
M7 shape of each level's final stream and counts bends, side gaps and end gaps
(``doc/checks.rst``, Metal shapes).

How it ran
----------

The machine was new and the build folder empty. The slice was built by make
from 17:40 UTC, started at 5d3df02 (release 1.1's flow); the via renaming of
e84cb2e was in place before its stream stage ran, and ``make slice-final``
streamed it again at 6f07687, once the pin shapes were drawn. The top was
built by ``make top-final`` from 18:41, at 9f7c225, and after the killed
repair (below) again from its routed database at 6f07687; its stream stage
ran with 6f07687's ``flow/scripts/gds.py``. Between 5d3df02 and 6f07687 the
build's inputs change only in ``flow/scripts/gds.py``; the other commits add
the checks, their cases and documents.
The sign-off runs were started by hand, each with its own ``--out``:
the slice's recorded run (``--record``) after its stream was made again, its
``--release`` run after that, the top's recorded run once ``make top-final``
had ended, and the top's ``--release`` run about 25 minutes after the top's
recorded run, so that its record item read the file that the recorded run had
written. The candidate commit is 48a267c, at which the release runs ran; it
adds documents only to 6f07687. The project checks ran by make
(``make -k checks-slice checks-top CHECK_JOBS=2``) beside the top's sign-off.

A first slice pair of runs (recorded ``SIGNOFF PASS crf_slice: 28 passed``,
``--release`` 29 passed) ran on the slice's stream before its pin shapes were
drawn; the runs below are those on the final streams.

The top's repair after routing was killed by the kernel at 21:04 UTC, out of
memory, 10 minutes into its route (34 GB), when two slice sign-off runs were
started beside it; it was run again from the routed database with nothing
beside it. The top's first ``--release`` run, started 8 minutes after its
recorded run, was killed the same way in its ``equiv`` group (11 GB), beside
the recorded run, the slice's ``--release`` run and the project checks; the
run counted here started again once the checks had ended.

Stages
------

====================================  ============  ============  ============
stage (slow and fast corner)          slice r48     top r48       top r47
====================================  ============  ============  ============
synthesis, cells                      38,592        51,416        51,416
placed (ideal clocks)                 +81.7 ps      +80.2 ps      +80.2 ps
cts                                   +53.1 ps      +48.5 ps      +48.5 ps
guides_before_repair                  +28.0 ps      -42.1 ps      -22.5 ps
guides                                +27.6 ps      -13.5 ps      -32.1 ps
guides hold                           +4.3 ps       +2.8 ps       +0.8 ps
routed                                0 violations  0 violations  0 violations
repair_before (extracted)             -23.8 ps      -68.5 ps      -50.2 ps
setup_eco_before                      .             -230.9 ps     -389.3 ps
setup_eco                             .             -93.8 ps      -259.5 ps
final ECO, its own session            .             +5.6 ps       +7.9 ps
sizing ECO, before (read back)        .             -37.3 ps      -34.3 ps
final swaps, before                   .             -12.1 ps      .
final                                 +0.5 ps       +4.5 ps       +0.1 ps
final hold                            +6.0 ps       +5.8 ps       +6.0 ps
====================================  ============  ============  ============

The slice gives r47's figures at every stage.
The top is r47's up to the clock tree and differs from its global route on,
as in every clean build so far. The top's detailed route took 45.5 minutes at
11 threads and left no violation; the repair after routing added 93 slew
buffers and 169 delay cells and routed 264 changed nets and 13 nets with wire
ends off their access points again. The setup ECO swapped 2,828 cells to SLVT
(12.3% SLVT after it). The final ECO split 4 nets and read +5.6 ps in its own
session before its route; read back in a new session it was -37.3 ps, the
in-session optimism of r45 and r47 again (43 ps). The sizing ECO sized 14
cells up and added 1 delay cell (35 nets routed again, no violation), which
left -12.1 ps, and the final swaps took 4 cells to SLVT: +4.5 ps of setup and
+5.8 ps of hold, with no slew pin.

Result
------

Both levels pass the sign-off command in the recorded and the release runs,
and every project check passes at both levels. Commit 48a267c is release
1.1.1.

============================ ============================================ ============================================
run                          slice                                        top
============================ ============================================ ============================================
sign-off, recorded           ``SIGNOFF PASS crf_slice: 28 passed``        ``SIGNOFF PASS crf_top: 29 passed``
sign-off, ``--release``      ``SIGNOFF PASS crf_slice: 29 passed``        ``SIGNOFF PASS crf_top: 30 passed``
project checks               6 of 6 pass                                  8 of 8 pass
setup at SS                  +0.8 ps                                      +6.1 ps
hold at SS, at FF            +18.1 ps, +6.1 ps                            +18.9 ps, +5.9 ps
static IR drop, power at TT  0.36%, 45.2 mW                               1.06%, 229.6 mW
cell area                    6,134 um2                                    10,880 um2
============================ ============================================ ============================================

The recorded top run changed ``runs/signoff.csv`` in five rows of the top:
``cell_area_um2`` (10,877 to 10,879.9), ``hold_slack_ns`` (4.9 to 5.9 ps),
``power_mw`` (229.8 to 229.6), ``setup_slack_ns`` (4.2 to 6.1 ps) and
``wire_length_um`` (839,482 to 839,468 um). The slice's rows did not change.

Project checks: flat timing passes (setup +0.5 ps at SS; hold +22.2 ps at SS
and +4.6 ps at FF in functional mode, +27.6 and +6.4 ps in shift mode; skew
91.1 ps at SS and 77.5 ps at FF; insertion 383.4 to 474.5 ps at SS and 245.9
to 323.4 ps at FF). Correlation passes at both levels: long nets 94.1% of
4,292 and 92.9% of 9,783 within 20%, totals +0.6% and +0.3%, and no endpoint
at placement or after the tree misses by more than 10 ps. SLVT 2.3% and 12.2%,
channels 10.53 um, every scan chain shifts (40 and 216), and every control
output is known after reset (3 and 18). ``metal_shapes`` passes at both
levels (below). The random test was not run again; the RTL is release 1.1's.

The landing checks (``.ci/run``) passed 13 of 13 at 3861de0 in 27.6 minutes
from a fresh clone with an empty home, beside the top's route. 6f07687 then
changed ``flow/scripts/gds.py``; ``make gds-via-names-case`` passed again on
it, and ``.ci/run`` was not run again.

The faults on the streams as they were
--------------------------------------

The stream stage of 93f9f31, run on this build's final DEF files (the slice's
first, then the top's with it), gives the top's stream that the faults came
from. ``checks/metal_shapes.py`` on it:

::

   M5: 71719 merged shapes; 0 bends; 1680 side gaps under 24 nm; 840 end gaps under 40 nm;
       smallest end gap 13.0 nm at (360.396, 152.246) (shorter edge 24.0 nm)
   M6: 20077 merged shapes; 48 bends; 0 side gaps under 32 nm; 0 end gaps under 40 nm;
       smallest end gap 50.0 nm at (314.124, 154.768) (shorter edge 32.0 nm)
     M6 bends: one at (59.948, 28.833) um
     M6 bends: one at (60.052, 28.833) um
     M6 bends: one at (61.028, 28.833) um
   CHECK metal_shapes FAIL: M5 side gaps under 24 nm: 1680, M5 end gaps under 40 nm: 840, M6 bends: 48

M4 and M7 have no miss there. The 48 bends lie in pairs, the two lower
corners of one grid via, along y = 28.833 um over the three register files;
the first is the place named above.

On this build's streams:

::

   crf_top   M4: 324406 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 44.5 nm
             M5:  70875 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 46.8 nm
             M6:  20077 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 50.0 nm
             M7:   3548 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 70.8 nm
   crf_slice M4:  49040 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 44.5 nm
             M5:   7502 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 48.2 nm
             M6:    520 merged shapes; 0 bends; 0 side gaps; 0 end gaps; smallest end gap 59.3 nm

Every smallest end gap is between wire ends of minimum width (24 nm on M4 and
M5, 32 nm on M6 and M7). The slice draws nothing above M6.

The platform's KLayout deck, run on the drawing layers alone, reports the
top-edge pin gaps as M5.S.2 (80 markers in a clip of 4 by 3 um at the top edge
of ``u_slice0``, taken from a stream of this build's routed top). r47's
sign-off passed its DRC and LVS on streams that had them; how the sign-off
command reads the pin purpose was not looked into.

r32: the block's RC table with a crowding term
=============================================

Run r25 found that the wire estimate at global route misses extraction on long
nets because their coupling follows how crowded their wires are, and that a
table with one capacitance per layer cannot follow it. This run fits a table
whose capacitance per layer is c0 + c1 x crowding, makes the global-route
stage time every net at its own crowding, and points the correlation check at
the estimate that the stage wrote. It then rebuilds both levels with it.

Fit on the release 1.0 layouts
------------------------------

The table was fitted to the layouts of release 1.0 (slice of r30, top of r31,
copied with the tech folder that built them) with the extractions and routed
lengths of their correlation checks::

   python3 checks/rc_table.py \
     --level crf_slice,r30,$R/crf_slice/final.odb,$R/crf_slice/guides.odb \
     --level crf_top,r31,$R/crf_top/final.odb,$R/crf_top/guides.odb,$R/crf_top/views/crf_slice_slow.lib \
     --extracted-spef crf_slice,$R/checks/crf_slice/correlation/extracted.spef ... \
     --tech $R/tech --out $FIT --table $FIT/rc_table.tcl

The estimate by layer reproduces the check's estimate of both levels on every
net (largest difference 0.0001 fF), and the check's figures of r30 and r31
again (86.0% and 78.1%).

============================================= ============== ==============
long nets within 20%, total capacitance       slice          top
============================================= ============== ==============
platform table (the check in r30 and r31)     86.0%, +2.3%   78.1%, -0.6%
fitted table, each net at its own crowding    95.6%, +0.6%   92.5%, +0.7%
fitted table, each layer at its mean crowding 84.4%, -0.9%   81.0%, +1.2%
fitted on one half, tested on the other       95.4%, +0.7%   92.7%, +0.7%
the other half                                95.8%, +0.5%   92.4%, +0.7%
fitted on the other level only                95.2%, +1.8%   85.8%, +1.0%
============================================= ============== ==============

Other forms of the same fit were tried on the same data first. A least-squares
fit on the absolute error held 93.7% and 91.4%, but gave M7 a negative
crowding term. Fits on the relative error that kept the outliers below held
between 33% and 77%, because a few nets whose estimate is ten times their
extraction dominate a relative fit. The fit in use works on the relative error
and leaves out the nets that the estimate misses by a factor of two or more;
every c1 then came out positive without a bound. The values are in the flow
guide, Layer RC.

The resistance fit puts every net within 20% of OpenRCX (median under 0.1%),
and gives M2 29.7 ohm/um and M3 31.3 ohm/um against the platform's 46.2 and
36.3. M4 to M7 are within 12% of the platform's values.

The resizer takes a read-back estimate
--------------------------------------

``runs/r32_spef_readback.tcl`` routes the slice's tree database of r30
globally, writes the estimate, scales two nets in it
(``runs/r32_scale_nets.py``: ``net5242`` five times, ``net5234`` by half), reads
it back and repairs. The control (``EXP_READ=0``) repairs without the read::

   control    estimated:           net5242 wire 15.349 fF, 2 pins
              after repair_timing: net5242 wire 15.349 fF, 2 pins
   read-back  read back:           net5242 wire 76.544 fF, 2 pins
              read back:           net5234 wire 23.662 fF, 2 pins
              after repair_design: net5242 wire 1.642 fF, 2 pins
              after repair_design: net5234 wire 23.662 fF, 2 pins
              after repair_timing: net5234 wire 23.662 fF, 2 pins

``repair_design`` buffered ``net5242`` on its read-back value, which the
control leaves alone, and kept the read value of ``net5234``, which it did not
change, through both repairs. The global-route stage therefore reads its
blended estimate back before its repairs.

The outliers
------------

Run r25 left two groups of large misses at the top untraced: the net
``net25278`` of r23 (42.7 fF estimated, 3.6 fF extracted) and 52 nets that
the repair after routing split. The layout of r23 is no longer kept, so the
same misses were traced on r31, where the 59 long nets whose estimate is off
by a factor of two or more are of two kinds.

* 49 changed after the global route. The repair after routing
  (``route_repair.tcl``) found 89 pins over the slew limit on the extraction
  of the routed top where the global-route estimate had found none, and added
  87 buffers (``wire25036`` and so on) that cut these nets. The estimate
  timed the whole net and extraction sees one piece, for example ``net15646``:
  170 um of guide and six pins at 30.2 fF estimated, against 20 um and two
  pins extracted at 4.0 fF. The final stage's level ECO cut a few more
  (``wire25362`` on ``net19844``). These nets were long, crowded and driven
  over the slew limit after extraction; the estimate without a crowding term
  put them inside it, so the global-route repair left them whole.
  ``net25278`` of r23 fits the same pattern (a tenth of its estimate
  extracted), but its layout can no longer be read.
* 10 kept their pins. Each runs almost alone (crowding 1.0 to 4.4), for
  example ``_07493_`` at 82 um and crowding 1.06, estimated at 15.2 fF and
  extracted at 7.4 fF. These are the misses that the crowding term addresses.

The first kind is a real difference between what the global-route stage timed
and the layout, so the check keeps counting these nets. The fix is upstream:
with the crowding term, the global-route stage's own slew repair sees the
crowded nets' capacitance and can cut them before the route. Whether it does
is measured on the rebuilt levels below, by the slew pins that the repair
after routing still finds.

r41: the top's final stage of r39 again with the flat timing fixes
==================================================================

Run r41 is a trial of commit f5024f9 on the databases of r39. It copied r39's
build folder, wrote the slice views again with the input slew limit, and ran
the top's final stage by hand from r39's repaired database: ``final.tcl``,
``final_eco.tcl`` and ``final_swaps.tcl`` at the committed 11 threads, then
the flat timing check. The scripts came from a clean checkout of 9ed372d. The
top's placement, clock tree and routes are r39's, built on the old views, so
this is not a release run, and the top's repairs before the final stage never
saw the slice pins' limit.

With the views' limit the final database reads 36 slew pins before the ECO
(r39's 13 and the 23 slice input pins). The ECO buffered 79 nets on the
extracted wires and split 12, and the final stage ends with none::

   Clock ECO: u_atomic.returned_index\[4\]$_DFF_P_/CLK on the branch net clknet_1_1__leaf_clkbuf_region_1_net_regs at 374.3 ps, now 386.2 ps behind its own BUFx4_ASAP7_75t_SL
   ECO: 79 buffers for slew and capacitance and 4 delay cells for hold added on the extracted wires
   final: WNS 1.7 ps, TNS 0.0 ps, hold WNS 2.8 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations

================================================  ==============  ==============
top, slow corner unless named                     r39             r41
================================================  ==============  ==============
slew pins after the final stage, flow             1 (13 unseen)   0
setup WNS, flow                                   +16.3 ps        +1.7 ps
hold WNS, flow                                    +3.0 ps         +2.8 ps
clock pin slew, flow                              65.7 ps         49.2 ps
flat setup, functional mode                       -114.6 ps       +0.5 ps
flat hold at FF, functional and shift             +3.0, +6.7 ps   +2.8, +4.6 ps
flat insertion                                    373.7-477.3 ps  385.4-477.4 ps
flat skew                                         103.6 ps        92.0 ps
``check-top-flat-timing``                         FAIL            PASS
================================================  ==============  ==============

The flat worst path is now the slice's own, into
``u_ready_queue.g_link[73].link_entry[6]`` of each slice at +0.5 ps, as in the
slice's sign-off (+0.8 ps). The top's own worst path is ``u_atomic.take_ready``
at +1.7 ps, which the ECO's estimate put at +2.8 ps before its route. The
margins are thin, and a release run rebuilds the top from its floorplan on the
new views, so these figures do not carry over to it.

Not run
-------

The top's other project checks were not run on this database.

Trial sign-off
--------------

``signoff run signoff/crf_top.toml -j 10`` on the trial database, not
``--release``, gave ``SIGNOFF FAIL crf_top: 28 passed; failed: drc, lvs``.
Both failures compare the database with r39's GDS, since the trial had not
streamed its own yet (15,314 wires and 527 cells differ). The GDS was then
streamed from the trial's DEF (``gds.tcl`` with ``BLOCK_GDS`` set to the
slice's GDS), partly while that run's DRC was reading the old one, and
``--only lvs,drc`` was run again on it: ``lvs`` passes (7 of 7) and ``drc``
passes (3 of 3). So every section passes on this database once its own GDS
is read, though not in one run. The other sections pass,
among them ``electrical``, which now reads the slice pins' limit from the
views, and ``slack`` at +2.5 ps of setup and +2.9 ps of hold.

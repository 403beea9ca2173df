r33: first build of both levels with the block's RC table
=========================================================

Run r33 built the slice and the top from an empty build folder at commit
deb0646, with the block's RC table of r32 (``flow/tech/rc_table.tcl``) in
every stage before detailed routing and the committed thread counts (slice 8,
top 11). The command was ``make -j2 slice-final slice-views top-guides``,
followed by ``make check-slice-correlation``, a trial sign-off of the slice
(``signoff run signoff/crf_slice.toml -j 2``, not ``--release``) and
``make top-final``. It is a trial, not a release run.

Slice
-----

The slice reproduced the figures of the session-9 build of r32 exactly, stage
by stage, so a level rebuilds the same layout at its pinned count.

============================  ==========  ==========  ===========
stage (slow and fast corner)  setup WNS   hold WNS    slew pins
============================  ==========  ==========  ===========
guides_before_repair          +5.9 ps     -0.0 ps     0
guides                        +21.3 ps    +2.4 ps     0
repair_before (extracted)     -13.0 ps    -0.3 ps     0
setup_eco                     +8.5 ps     +5.9 ps     0
final                         +8.5 ps     +5.9 ps     0
============================  ==========  ==========  ===========

The repair route stopped once on pin access and routed again from the
legalized database (``route_full_1``)::

   [ERROR DRT-1231] Pin u_entry_pool.g_entry\[2\].location\[0\]$_DFF_P_/SE does not have access point

The correlation check of long nets passes on the stage's own estimate::

   total wire capacitance: estimate 54.94 pF, extracted 54.68 pF, +0.5% (limit 5%)
   nets over 20 um: 4287, 4056 (94.6%) within 20% (at least 90% needed)
   place: 15556 endpoints met the 80 ps margin, 0 of them miss setup by more than 10 ps after extraction
   cts: 15688 endpoints met the 50 ps margin, 0 of them miss setup by more than 10 ps after extraction
   CHECK correlation PASS

The trial sign-off fails on two sections::

   fail slew/func/TT: 68.925 ps (at most 60), u_link_rx.request_data[120]$_DFF_P_/CLK; 13 of 7229 pins over
   fail setup_slack_ns: 0.00879, recorded as 0.035226 (within 0.0222)
   SIGNOFF FAIL crf_slice (not signed off): 27 passed; failed: clocks, record

The record section compares with the figures recorded for release 1.0, so a
new layout fails it until its own release run records it. The clock failure
is real. The 13 pins hang on the gated clock ``u_link_rx.stage_clock_clone_7``,
one of the clock-gate clones that the tree step skips, and the flow's own
report puts the worst clock pin slew at 86.2 ps at the slow corner (77.4 ps
after the tree step). The clone's load and wire were sized with the stage's
estimate, which for the clock is now the table's 0.1694 fF/um and 20.0 ohm/um
instead of the platform's values. The next slice run must bring these pins
under 60 ps at TT, by checking the gate clones' slew against a limit that
holds that margin; this was not tried in r33.

The slice's setup margin after extraction is thin (+8.5 ps after 56 swaps of
the setup ECO). Global route ended at +21.3 ps, short of its 30 ps target, and
lost 34.3 ps to extraction, most of it on high-fanout nets whose detour the
estimate does not see (r32).

Top
---

============================  ==========  ==========  ===========
stage (slow and fast corner)  setup WNS   hold WNS    slew pins
============================  ==========  ==========  ===========
placed (ideal clocks)         +81.8 ps                9
guides_before_repair          -34.5 ps    -6.9 ps     246
guides                        -17.2 ps    -8.1 ps     25
============================  ==========  ==========  ===========

The tree reaches 14690 flops at 355.3 to 465.1 ps, spread 206.3 ps, clock pin
slew at most 57.2 ps. The global route is not nearly met, and r31 left
-2.8 ps and +0.8 ps there. The worst paths run from the allocator's match
flops to the atomic unit's head registers and to the response allocator's
``data_out[19]``::

   Startpoint: u_xbar_alloc.match[7]$_SDFF_PN0_
   Endpoint: u_atomic.head_data[46]$_DFF_P_
     26   25.9   59.9   66.1  766.9 v place16935/Y (BUFx6f_ASAP7_75t_R)
     25   25.9   59.8   75.3  842.3 v place16934/Y (BUFx6f_ASAP7_75t_R)
                            -17.2   slack (VIOLATED)

The launching flop is clocked from region 2 at 400.4 ps and the capturing
one from region 0 at 366.4 ps after the edge, so 34 ps of the path is clock
skew between the regions. The crowded strip's nets now carry the table's
crowding term (``net18149`` 30.7 fF plain, 37.3 fF read back), so the stage
sees more load on them than r31 did, which is the purpose of the table. The
top's detailed route was started to measure the top's correlation on the
table. It ended with no violation, but its repair stage was killed by the
kernel for lack of memory 4.5 minutes into its route on the routed wires, at
33 GB, while the trial route of the slice below used another 16 GB of the
machine's 47 GB. The top has therefore no final layout in r33. A top route
must not share the machine with a second route.

What was not run
----------------

* The top's repair, final stage, correlation check and sign-off (the repair
  ran out of memory, above).
* A release run: r33 reused no build folder, but it is not a clean checkout of
  a release candidate, and the slice fails sign-off.
* A new fit of the table on the layouts of r33, since the
  top has no routed layout yet.

Pin access stop of the repair route
-----------------------------------

The repair route's ``DRT-1231`` was traced on the slice's routed database of
r33, with read-only probe scripts that are not committed. The flop
``u_entry_pool.g_entry[2].location[0]$_DFF_P_`` (``SDFHx1_ASAP7_75t_L``, MX,
at 54.648, 143.370 um) has an M2 bar for its ``SE`` pin from x 54.859 to
55.877 um. The first route laid ``scan_enable_leaf_net_757619`` with a VIA23
on the pin's last access point at x 55.845 um, and split its M2 wire at
x 55.860 um, the edge of a detailed-route worker (seven GCells of 0.570 um,
14 x 3.990 um). The split end lies on the pin, 15 nm beyond its last access
point.

In the OpenROAD detailed router (``FlexDR_init.cpp``, the functions
``initNets_searchRepair_pin2epMap`` and ``initNet_term_helper``), a net that
already has wires adds a pin to a worker for every truncated segment end or
via in the worker that touches the pin, and the worker keeps only the pin's
access points inside its own box. The worker that starts at x 55.860 um holds
the end and none of the pin's access points, so it stops with ``DRT-1231``.
The first route never meets this case, since its first pass builds nets from
their pins and its later passes move the worker grid, while the repair
route's first pass reads every existing wire on the same grid that made the
split. This explains why the stop struck a flop whose cell had not moved
(r23).

The repair stage now takes out, before its route, the wires of every net
with a wire end on a pin at a point that is none of the pin's access points
(``flow/scripts/pin_wire_ends.tcl``). On the slice's routed database and on
its legalized repair database of r33 it finds 6 ends on 6 nets, among them
``scan_enable_leaf_net_757619`` at (55.860, 143.595) on M2, in under a
minute. A trial route of the legalized database with those 6 nets' wires
taken out, at 4 threads outside the flow, finished the router's first pass
over every worker without ``DRT-1231`` (the flow's route had stopped at 40%
of it); it had reached the second pass when this record was written, and its
end was not seen::

   Pin access: 6 wire ends on pins away from their access points, on 6 nets
   Trial: wires of 6 nets taken out
       Completing 100% with 129 violations.
   [INFO DRT-0195] Start 1st optimization iteration.

Two gaps are known. The access points are gathered for every instance class
of a master at once, while the router uses the instance's own class, so an
end on a point of another class is missed. A segment end is checked only where
it is stored with an extension of zero or lies under a via, so an end stored
with no extension at all is not checked. The retry of ``flow/scripts/route_repair.sh`` stays in place until a
full flow run shows the repair route with no stop.

Project checks
==============

Each level of Cabourg-CRF is signed off by the ``signoff`` command, which
does not trace scan chains, simulate the netlist through reset, time the two
levels flat or measure the floorplan and correlation targets. The scripts in
``checks/`` cover these. Each one reads a level's final data, prints its
progress, and ends with one line, ``CHECK NAME PASS`` or
``CHECK NAME FAIL: reason``. A check that cannot run, because a file or tool
is missing, a tool stops or a time limit passes, fails.

======================= ======== ========================================== ==========================
check                   levels   what it does                               fails when
======================= ======== ========================================== ==========================
``scan_shift``          both     shifts random data through every chain     a chain has the wrong
                                 of the netlist in Icarus, the slices       length or inversion, is
                                 inside the top                             stuck or unknown, or gives
                                                                            no copy of its input
``reset_x``             both     simulates the netlist in Icarus with       a valid, credit,
                                 four-state values, flops starting          ``ahb_hreadyout`` or
                                 unknown, ``rst_n`` low for three cycles    ``ahb_hresp`` output is
                                 and idle inputs                            unknown in any of the 20
                                                                            cycles after reset
``flat_timing``         top      times the top and the four slice copies    setup misses at SS,
                                 flat in OpenSTA, in both modes at SS and   hold misses at SS or
                                 FF, with each level's extracted SPEF       FF, insertion delay
                                                                            passes 595 ps, or skew
                                                                            passes 100 ps
``slvt_share``          both     counts the SLVT cells                      more than 35% of the
                                                                            cells are SLVT
``outline``             both     measures the core, its aspect ratio and    the aspect ratio is more
                                 the utilization                            than 0.1 from 1.6:1
                                                                            (slice) or 2.5:1 (top),
                                                                            or the slice is more than
                                                                            2 points from 54%,
                                                                            or the long edges run the
                                                                            other way
``channel_width``       top      measures the gaps between adjacent         a gap is wider than 12 um
                                 slices
``correlation``         both     compares the global-route stage's wire     see below
                                 estimate with OpenRCX extraction, and
                                 stage slacks with extracted slack
``rc_table``            both     fits the layer RC table to OpenRCX         the table misses the
                                 extraction                                 extraction (see below)
``metal_shapes``        both     reads every M4 to M7 shape of the final    any bend, any gap under
                                 GDS, flattened, and measures bends and     the side spacing (24 nm
                                 gaps in any direction                      on M4 and M5, 32 nm on
                                                                            M6 and M7), or any two
                                                                            wire ends under 40 nm
======================= ======== ========================================== ==========================

Running the checks
------------------

Run make from the root of the repository once a level is routed.

========================= =========================================================================
target                    what it runs
========================= =========================================================================
``checks-slice``          every slice check, also after one has failed, and a summary line
``checks-top``            every top check, likewise
``check-LEVEL-NAME``      one check, for example ``check-top-flat-timing``
``rc-table``              the block's RC table from both levels' routed databases
``correlation-breakdown`` the misses of both levels' correlation checks by cause
``checks-cases``          every check on its bad input, each of which must fail
========================= =========================================================================

Each check writes ``build/checks/LEVEL/NAME.log`` and a folder of the same name
with its scripts, reports and tool logs. The targets read the final data where
the flow will write it. You can point them at other data with make variables,
for example to run the checks on a run in another folder.

====================================================== ====================================================
variable                                               default
====================================================== ====================================================
``SLICE_NETLIST``, ``TOP_NETLIST``                     ``build/LEVEL/final.v``
``SLICE_CHAINS``, ``TOP_CHAINS``                       ``build/LEVEL/scan_chains.txt``
``SLICE_FINAL_DB``, ``TOP_FINAL_DB``                   ``build/LEVEL/final.odb``
``SLICE_PLACED_DB``, ``TOP_PLACED_DB``                 ``build/LEVEL/placed.odb``
``SLICE_CTS_DB``, ``TOP_CTS_DB``                       ``build/LEVEL/cts.odb``
``SLICE_GLOBAL_ROUTE_DB``, ``TOP_GLOBAL_ROUTE_DB``     ``build/LEVEL/guides.odb``
``SLICE_SPEF_SLOW``, ``SLICE_SPEF_FAST``, likewise top ``build/LEVEL/final.spef`` for both, since the kit has one set of rules
``TOP_SLICE_LIBERTY``                                  ``build/crf_top/views/crf_slice_slow.lib``
``CHECK_TECH``                                         ``build/tech``
``CHECK_DIR``                                          ``build/checks``
``CHECK_JOBS``                                         2, the sta sessions of ``flat_timing`` run at once
``SCAN_SIMULATOR``                                     ``icarus``, or ``verilator``
====================================================== ====================================================

Every tool runs with one thread, and ``flat_timing`` runs ``CHECK_JOBS``
sessions side by side. On placed data, ``scan_shift`` took 1 minute for the
slice and 7.5 minutes for the top in Icarus (1.5 and 5 minutes in Verilator),
and ``reset_x`` 2 minutes for the top.

Scan shift
----------

The check first counts the scan flops of each netlist and fails unless the
level's chain list holds exactly as many. The testbench then holds ``scan_en``
at 1 and ``rst_n`` high, and drives every ``scan_in`` bit with random data for
twice the longest chain and 40 cycles more. Each cycle it records ``scan_in`` and ``scan_out``. For every chain the
check then looks for the delay and the inversion at which ``scan_out`` repeats
``scan_in``, and compares them with the chain list of the flow. A chain of N
flops must repeat its input N cycles later, inverted when N is odd, because
every ``SDFH`` passes on its QN. At the top, chain i below 160 is chain
i mod 40 of slice i / 40, whose length comes from the slice's chain list.

The cells are modelled from the Liberty files by Yosys ``read_liberty``. That
leaves out the clock gates, so ``checks/netlist.py`` adds a latch-and-AND
model for every ``ICG`` cell, and empty modules for cells without signal pins.
The register files use the models in ``rtl/models``. Icarus is the default
because it shows an unknown chain output as such. ``SCAN_SIMULATOR=verilator``
runs the same testbench in Verilator, which is two-state, so there an unknown
value shows as a stuck or wrong bit.

Both simulators stop on an instance that has the name of a net, which Verilog
does not allow and the top netlist contains (see the known limits below). The
checks therefore simulate a copy of each netlist in which such instances are
renamed.

Unknown outputs after reset
---------------------------

The testbench starts every flop and register file word unknown, holds
``rst_n`` low for three clock cycles, the least that the integration notes
allow, and holds every other input idle (``ahb_hready`` high, the rest low).
It then checks every control output at each falling clock edge for 20 cycles.
Data outputs are not checked, because data registers have no reset. Because
the cell models are Verilog expressions, they are pessimistic where logic
reconverges, so an unknown output can be a false alarm. Look at the cone of
the output before you change the design.

Flat timing
-----------

``flat_timing`` reads the slice netlist and the top netlist, links
``crf_top``, reads the top's SPEF and the slice's SPEF once for each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``), and reads the top's
constraints of the mode with the clock tree built. The slice's register files
get the same 10% derate as in the slice constraints, because the top's
constraints name only the top's own. Setup is judged at SS, and hold at SS
and at FF, in both modes.

In functional mode it also takes the late arrival of the rising clock at every
flop and register file clock pin of both levels, clock gates left out, and
reports the latest and earliest pins at each corner. The arrival counts from
the clock edge at ``clk`` with the port's driving cell and the 5% derate, as
in the timing plan of the specification. Skew is the latest arrival less the
earliest, over all pins of both levels.

The check fails on any driver whose net the SPEF files annotate only in part,
and on any unannotated driver that has a load. An unannotated driver with no
load at all (the tree builder's dummy loads, an unread input port, a buffer
whose output drives nothing) is counted in a note, because it has no wire to
annotate. In run r23 that left 267 such drivers on the top.

Each session writes ``setup_endpoints.txt``, ``setup_paths.txt``,
``hold_endpoints.txt``, ``hold_paths.txt``, ``annotation_loads.txt`` with the
loads of each unannotated driver and, in functional mode, ``insertion.txt``
with the arrival at every pin.

SLVT share, outline and channels
--------------------------------

These checks read the final database. ``slvt_share`` counts every placed cell
except fillers, decaps, taps and macros, tie cells included. ``outline`` takes
the aspect ratio from the core, long side over short side, and the utilization
as cells, taps and macros over the core area, fillers and decaps left out. ``channel_width`` measures the gaps between the
four slice instances from west to east.

Correlation
-----------

``correlation`` needs three databases of one run, ``placed.odb``, ``cts.odb``
and ``final.odb``, and the estimate that the global-route stage timed with
last, ``guides_slow.spef``. It measures the two results that the specification
asks of the flow.

For the wire estimate, it reads the stage's own estimate, made with the
block's RC table and each net's crowding (see the flow guide, Layer RC), and
does not estimate the route a second way. It extracts ``final.odb`` with
OpenRCX and the kit's rules. Wire capacitance is the sum of the ground and
coupling capacitance of a net in each SPEF, pin capacitance left out. The check
fails when the total over the nets found in both differs by more than 5%, or
when fewer than 90% of the nets with more than 20 um of routed wire lie within
20%. A net that the flow changed after the global route, such as one that the
repair after routing split, counts with the estimate of the whole net, since
that is what the stage timed.

For the stage slacks, it times every endpoint at the slow corner in functional
mode three times: ``placed.odb`` with ideal clocks and wires estimated from
placement, ``cts.odb`` with the tree propagated, and ``final.odb`` with the
extracted SPEF. It fails when an endpoint whose slack met the stage's setup
margin (80 ps after placement and 50 ps after the tree, from the stage margins)
has less than -10 ps after extraction.

RC table
--------

``make rc-table SLICE_RUN=rN TOP_RUN=rM`` fits the block's layer RC table to
both levels' routed databases and writes ``flow/tech/rc_table.tcl``. The flow
guide (Layer RC) gives the form of the table, the method and the fit. The
generator reports the fit on all nets, at each layer's mean crowding, on each
half of the nets with the table fitted on the other half, and on each level
with the table fitted on the other level, with the resistance fit beside them.
It fails when the fitted table holds fewer than 90% of either level's long nets
within 20% or misses a level's total by more than 5%, or when a layer's
capacitance is not positive over the crowding that the levels show. The table
is written even then, so that the figures can be read.

Correlation breakdown
---------------------

``make correlation-breakdown`` explains the misses of the long-net result
without the crowding term. It splits the global-route stage's plain estimate
(``guides_plain_slow.spef``, the table at each layer's mean crowding), so its
shares are those of that estimate and not the check's. It is not a check, so
it ends with a summary line and fails only when it cannot run. Run it after
both correlation checks, because it reads their extraction and wire lengths. For each level
it reads the global-route database's guides as the check does, writes the
route segments and every net's pins, and estimates the guides again once for
each routing layer with 1 fF/um on that layer alone. That gives the length
that the estimate sees on every layer, pin stubs included, which is then set
against the routed length of the same layer.

Each level's ``correlation_breakdown`` folder holds ``nets.csv``, with one row
per net, and ``tables.txt``. The tables give the share within 20% by dominant
routed layer, routed length, fanout, region and crowding, where crowding is
the mean count of global-route wires in the net's gcells on its own layer. At
the top a net's region comes from its pins: the west area, the strip, both,
or a net with a slice pin or a port. The slice is one region.

Every miss is put down to the largest of seven parts of its error, counted in
the direction of the error:

================== ===================================================================
cause              part of the error
================== ===================================================================
netlist changed    the net has other pins in the final database, after the repair
pin stubs          the estimate's wires from each pin to its gcell centre
length (detour)    guide length against routed length, at the guide's mean capacitance
layer assignment   the same length on the guide's layers against the routed layers
per-um table       the table's values against a least-squares fit on the routed lengths
ground residual    extracted ground capacitance that the fit does not predict
coupling residual  extracted coupling capacitance that the fit does not predict
================== ===================================================================

The script also searches for the layer table that holds the most long nets
within 20% on what the estimate sees, and on the routed lengths, which bounds
what any correction of the route could give. A third fit adds a term for
crowding, which the estimator does not have. The last step, ``--search``, does
the same over both levels' ``nets.csv`` at once, and also fits the crowding
term to each half of the nets and tests it on the other half.

Bad inputs
----------

``make checks-cases`` makes one bad input for every check from the same final
data and runs the check on it. The target passes only if every check fails.

================= ======================================= =====================================
check             bad input                               script
================= ======================================= =====================================
``scan_shift``    the scan input of flop 90 of slice      ``tests/cases/scan_shift_cut_chain.py``
                  chain 7 tied low
``reset_x``       ``rst_n`` of ``u_slice0`` left open     ``tests/cases/reset_x_open_reset.py``
``flat_timing``   the capacitance of the slice's ``clk``  ``tests/cases/flat_timing_scaled_net.py``
                  net multiplied by 500
``flat_timing``   the capacitance of the slice's ``clk``  ``tests/cases/flat_timing_scaled_net.py``
                  net multiplied by 2000 at SS alone,
                  which must miss hold at SS
``flat_timing``   the parasitics of the top's             ``tests/cases/flat_timing_dropped_net.py``
                  ``cp0_req_valid`` net left out
``slvt_share``    every slice cell swapped to its SLVT    ``tests/cases/slvt_share_all_slvt.tcl``
                  twin
``outline``       the slice core cut to its lower half    ``tests/cases/outline_short_core.tcl``
``outline``       every tenth slice cell taken out        ``tests/cases/outline_fewer_cells.tcl``
``channel_width`` ``u_slice3`` moved 5 um east            ``tests/cases/channel_width_moved_slice.tcl``
``correlation``   every extracted capacitance of the      ``tests/cases/correlation_scaled_spef.py``
                  slice multiplied by 1.25
``correlation``   the global-route stage's estimate       ``guides_plain_slow.spef``
                  without its crowding term               of the slice
``rc_table``      the slice's extraction given to other   ``tests/cases/rc_table_shuffled_spef.py``
                  nets at random
``metal_shapes``  the slice's GDS with an M6 strap whose  ``tests/cases/metal_shapes_faults.py``
                  via enclosure reaches 3 nm below it, two
                  M4 wires whose corners stand 20 nm
                  apart, and two M7 ends 36 nm apart,
                  drawn 20 um west of the die
================= ======================================= =====================================

``make metal-shapes-cases``, one of the landing checks, runs ``metal_shapes``
on the same shapes without a built layout: it must pass legal shapes at the
rules' limits (sides at exactly 24 and 32 nm, ends at exactly 40 nm, a via
enclosure inside its strap) and fail the three faults with their counts.

What has been run
-----------------

The checks run on final data at the end of ``make signoff``, and each run
record gives their figures: the latest full set is r39's
(``runs/r39_release_candidate.rst``).

``flat_timing`` with hold judged at SS in both modes has run once on routed
data: r45's final top with r44's slice (``runs/r45_final_eco.rst``). It failed
on setup alone:

======= ======== ======= ============ ==================
mode    corner   check   WNS (ps)     failing endpoints
======= ======== ======= ============ ==================
func    SS       setup   -75.0        18
func    SS       hold    +21.4        0
func    FF       hold    +5.6         0
shift   SS       setup   +4,059.3     0
shift   SS       hold    +23.1        0
shift   FF       hold    +6.8         0
======= ======== ======= ============ ==================

Its bad input ``case-flat-timing-slow-hold`` (the slice's clock net 2,000
times heavier in the slow SPEF alone) ran on r44's final data before the
top's ECO and failed the check with "hold in func at slow misses by 180.5 ps
on 583 endpoints", as it must; the same data without the fault holds
+19.2 ps at SS.

Before either level was routed, the checks ran on placed data, reading
``placed.v`` and ``placed.odb`` of both levels in place of the final netlists
and databases. Those figures follow.

================== ========= ================================================================
check              level     result on placed data
================== ========= ================================================================
``scan_shift``     slice     pass, 40 of 40 chains of 177 to 178 flops, in both simulators
``scan_shift``     top       pass, 216 of 216 chains of 177 to 260 flops, in both simulators
``reset_x``        slice     pass, 3 of 3 control outputs known in every idle cycle
``reset_x``        top       pass, 18 of 18 control outputs known in every idle cycle
``flat_timing``    top       fail, as expected without a clock tree (see below)
``slvt_share``     slice     pass, 100 of 34,726 cells (0.3%)
``slvt_share``     top       pass, 2,719 of 56,286 cells (4.8%)
``outline``        slice     pass, core 88.02 x 140.94 um, 1.60:1, 52.4%
``outline``        top       pass, core 493.51 x 197.64 um, 2.50:1, 63.7%
``channel_width``  top       pass, 10.04 um between each pair of slices
``correlation``    both      not run, it needs the routed databases
``rc_table``       both      not run, it needs the routed databases
================== ========= ================================================================

``flat_timing`` was run with wires estimated by OpenROAD in place of extracted
SPEF (the top's from its global-route database, the slice's from placement).
Without a clock tree every clock net is one net from the pin to every sink, so
its figures only show that the check runs. The four sessions took 50 minutes
one after another, because the clock nets are so large.

======= ======== ======= ============ ==================
mode    corner   check   WNS (ps)     failing endpoints
======= ======== ======= ============ ==================
func    SS       setup   -12,853.0    81,278
func    FF       hold    -2,827.2     81,046
shift   SS       setup   -3,964.0     2,502
shift   FF       hold    -2,652.7     16,435
======= ======== ======= ============ ==================

Insertion delay over the 42,973 flop and register file clock pins ran from
15.0 to 18.4 ns at SS and from 7.1 to 7.9 ns at FF. The estimated SPEF of the
top also left 18,271 drivers partly unannotated and 4 unannotated, which fails
the check on its own.

On placed data, the bad inputs of ``scan_shift``, ``reset_x``, ``slvt_share``,
``outline`` and ``channel_width`` each failed their check for the fault put in.

================== ==================================================================
check              failure on its bad input
================== ==================================================================
``scan_shift``     chain 7 stuck at 0, the other 39 chains correct
``reset_x``        ``cl0_req_credit`` and ``cl0_rsp_valid`` unknown in every idle cycle
``slvt_share``     100.0% of cells are SLVT
``outline``        the core is 88.02 x 70.47 um, 1.25:1 with its long edges east-west
``channel_width``  15.04 um from ``u_slice2`` to ``u_slice3``
================== ==================================================================

With the same scan input left open instead of tied low, the check in Icarus
reported chain 7 as an unknown output.

The bad inputs of ``flat_timing``, ``correlation`` and ``rc_table`` need the
final data, because on placed data the good input fails as well.

Metal shapes
------------

The kit's design rule manual (sections M4-M5 and M6-M7 design rules) says
that M4 to M7 may not bend, that the sides of two shapes stand at least 24 nm
(M4, M5) or 32 nm (M6, M7) apart, and that two shapes' ends stand at least
40 nm apart, regardless of the edges' lengths. ``signoff`` runs the flow's
KLayout deck on a sample of a large die's windows (a fifth of the top's), and
the deck measures spacing only between edges that face each other. So
``metal_shapes`` reads every shape of the level's ``final.gds``, flattened
through the slices, merges each layer, and counts three kinds of miss: concave
corners (bends), edge pairs nearer than the side spacing measured in any
direction (so that a gap from a corner or a short edge counts), and pairs of
end edges (across the routing direction) nearer than 40 nm. It lists the first
20 places of each and reports, as the measured figure, the smallest gap at an
end edge within 80 nm, with the shorter edge's length. The slice is judged on
M4 to M6, since it draws nothing above M6; a layer that the check is given and
the stream does not draw fails it. It does not judge the other rules of the
deck, nor M1 to M3, M8 or M9.

Known limits
------------

* A net that shares its name with an instance is read by OpenSTA's SPEF
  reader as that instance's pin, and stays partly unannotated. The final
  stage names such nets apart (``flow/scripts/net_names.tcl``), and
  ``flat_timing`` fails on any driver with loads that is left unannotated.
* ``scan_shift`` is a zero-delay simulation and sees no hold problem in the
  chains. Shift-mode hold is judged by ``flat_timing`` and by ``signoff``.
* ``reset_x`` checks the control outputs only after reset, not while
  ``rst_n`` is low.
* ``correlation`` compares the wire capacitance of the nets that carry the same
  name before and after detailed routing. Nets that repair after global
  routing added or renamed are left out and counted in its report.

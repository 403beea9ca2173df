Implementation flow
===================

Cabourg-CRF is implemented with Yosys and OpenROAD, driven by make. Each stage
is one Tcl script that reads the checkpoint of the stage before it and writes
its own, so you can rerun any stage on its own. The stage scripts and the
technology set-up are shared by every level. What belongs to one level (its
sources, settings, constraints, outline, macros, pins, grid and sign-off
configuration) is held in files of its own, so the next block runs the flow
unchanged with files of its own. The slice is built first and the top second,
and the top reads the slice as a hardened block.

Before you start
----------------

You need these installed tools:

* ``yosys`` with ``read_slang`` built in, and ``openroad``,
* ``klayout``, which draws the layout pictures and writes the GDS,
* the ``signoff`` command, whose SDC helper ``/opt/signoff/sdc.tcl`` the
  constraints read (every stage from the floorplan on reads it),
* OpenSTA (``sta``), Icarus Verilog, Verilator and Python 3, for the
  project's checks of the final data (see :doc:`checks`).

Set ``FLOW_HOME`` to the folder of the OpenROAD flow scripts that holds
``platforms/asap7`` (``/opt/orfs/flow`` on the project's machines). The flow
reads every kit file from there and copies none into the repository. Without
it, ``make tech`` stops with ``can't read "::env(FLOW_HOME)"``.

Every result goes to ``build/`` in the checkout, which make creates. To keep
the results on another disk, make ``build`` a link before the first run, for
example ``ln -s /path/to/cache/crf build``. The build folder is not
committed.

Each level's stages run with the thread count in its settings file
(``thread_count``: 8 for the slice, 11 for the top), because a run repeats
exactly only at the same count, and the released layouts were built at those
counts. ``FLOW_THREADS`` overrides it for a trial, for example
``FLOW_THREADS=2``, and ``THREADS`` sets the cores of the sign-off command and
the checks. The memory that the stages need is given under Stages and
checkpoints below.

To build the slice to its placed database from a clean checkout, run::

   make slice-place FLOW_THREADS=2

It writes ``build/tech``, ``build/crf_slice/placed.odb`` and a picture of the
layout, ``build/crf_slice/placed.png``, and ends with lines such as these (run
r26)::

   placed: WNS 86.0 ps, TNS 0.0 ps (slow corner, ideal clocks), 0 slew and 0 capacitance violations
   Utilization: 52.8% of a 90.99 x 145.80 um core
   Check: every supply pin is on a connected grid
   Wrote build/crf_slice/placed.png

Then run ``make slice-check``, which holds the placed slice to its floorplan
and scan targets. ``make slice-final`` goes on to the GDS, and ``make
top-final`` builds the slice's views and the whole top.

What a block supplies
---------------------

A level is named by its top module (``crf_slice``, ``crf_top``). These files
belong to the level, and the stage scripts read them by that name.

=================================== ===================================================================
file                                what it holds
=================================== ===================================================================
``designs/LEVEL.json``              the top module, the RTL source list, the clock and reset, the
                                    testbench runs and the macros, read by synthesis and by sign-off
``flow/LEVEL/config.tcl``           the settings, by stage (see below)
``constraints/LEVEL/func.sdc``      the constraints of functional mode, which every stage reads
``constraints/LEVEL/shift.sdc``     the constraints of scan shift mode, which sign-off and the
                                    project's checks read
``flow/LEVEL/outline.tcl``          the core size, from the cell area (slice) or from the hardened
                                    blocks it holds (top)
``flow/LEVEL/floorplan.tcl``        macro and block placement, found by query, and any fences
``flow/LEVEL/pins.tcl``             the side and span of every group of pins
``flow/LEVEL/final_eco.tcl``        optional: the level's own ECO on the final database (see
                                    Final database and GDS)
``signoff/LEVEL.toml``              the sign-off configuration: the files to judge, the modes, the
                                    macros, the port budgets, and the limits file that it includes
``mk/flow.mk``, ``mk/flow_top.mk``  the level's make targets (see below)
=================================== ===================================================================

The settings file is arranged by stage. It names the design, its constraints,
the clock port and period, and the hardened blocks (none in the slice, the
slice at the top). Then come the outline (utilization or aspect ratio, growth
of the cell area, core margin), the macros (master, one name pattern for each
role, channels), the routing and pin layers, the power grid, placement
(density, tap distance), scan (chain count, first chain, length limit,
scan enable tiles), the clock tree (gate and cluster sizes, leaf buffer,
regions and trunk) and the global route (layer adjustments, options, scan
enable split). The sections below name each setting where a stage reads it.

The power grid stage (``pdn.tcl`` with ``grid.tcl``) builds the grid from
the settings ``grid_straps`` (layer, width, spacing, pitch and offset of each
strap layer), ``grid_connections`` (the layer pairs joined by vias),
``grid_pin_layer`` (where the level's supply pins are), ``macro_grids`` (a grid
of its own for each kind of macro or block) and ``cut_pitch`` (via arrays
spaced wider than ``pdngen`` would place them).

The constraints are written by clock and interface. Port budgets count from
the registers' mean clock arrival, which ``at_mean_arrival`` of the sign-off
helper gives, so that one file serves the stages before and after the clock
tree. Every exception carries its reason in a comment above it.

A new level needs a synthesis rule and one call of ``level_stages`` in its own
make file. ``mk/flow.mk`` does this for the slice, and ``mk/flow_top.mk`` for
the top, which also writes the slice's views and merges the slice's GDS.

What the flow provides
----------------------

=============================== =============================================================
part                            where
=============================== =============================================================
technology set-up               ``flow/tech``, written to ``build/tech`` by ``make tech``
stage scripts                   ``flow/scripts``, one for each stage, with ``load.tcl`` for
                                reading a checkpoint, reporting a stage and repairing setup,
                                and ``checks.tcl`` for the checks built into the stages
make rules                      ``mk/flow.mk`` and ``mk/flow_top.mk``, with content stamps
floorplan and scan check        ``tests/floorplan_check.tcl`` (``make LEVEL-check``), which
                                holds a placed level to its floorplan and scan targets
checks of the final data        ``checks/`` and ``mk/checks.mk`` (see :doc:`checks`)
=============================== =============================================================

Stages and checkpoints
----------------------

The stages run in this order. Each reads the checkpoint of the row above it
from ``build/LEVEL`` and writes its own there, with a netlist of the same name
(``NAME.v``), a log in ``logs/`` and a report in ``reports/``. The scripts are
in ``flow/scripts``, apart from the generator of the technology set-up in
``flow/tech``. The slice's make targets are given, and the top's are the same
with ``top-``.

== ==================== ====================== ==================== ====================================================
#  stage                make target            script               checkpoint
== ==================== ====================== ==================== ====================================================
1  technology set-up    ``tech``               ``make_tech.tcl``    ``build/tech/*.tcl``
2  synthesis            ``slice-synth``        ``synth.tcl``        ``synth.v``
3  floorplan            ``slice-floorplan``    ``floorplan.tcl``    ``floorplan.odb``
4  power grid           ``slice-floorplan``    ``pdn.tcl``          ``pdn.odb``
5  global placement     ``slice-global-place`` ``global_place.tcl`` ``global_place.odb``
6  scan stitching       ``slice-place``        ``scan_stitch.tcl``  ``scan.odb``, ``scan_chains.txt``
7  placement repair     ``slice-place``        ``repair.tcl``       ``repair.odb``
8  detailed placement   ``slice-place``        ``detail_place.tcl`` ``placed.odb``, ``placed.png``
9  clock tree           ``slice-cts``          ``cts.tcl``          ``cts.odb``
10 global route         ``slice-guides``       ``route_guides.tcl`` ``guides.odb``
11 detailed route       ``slice-route``        ``detail_route.tcl`` ``routed.odb``, ``routed.spef``
12 repair after routing ``slice-repair``       ``route_repair.sh``  ``repaired.odb``
13 setup ECO            ``slice-setup-eco``    ``setup_eco.tcl``    ``setup_eco_swaps.tcl``, ``setup_eco.spef``
14 final database       ``slice-final``        ``final.tcl``,       ``final.odb``, ``.v``, ``.def``, ``.sdc``, ``.spef``
                                               level ECO,
                                               ``final_sizing.tcl``,
                                               ``final_swaps.tcl``
15 GDS                  ``slice-final``        ``gds.tcl``          ``final.gds``
16 slice views          ``slice-views``        ``abstract.tcl``     ``build/crf_top/views``
== ==================== ====================== ==================== ====================================================

Each target builds everything that it needs, so ``make top-final`` runs the
whole flow from a clean checkout. Two more targets read the placed database
without changing it: ``LEVEL-route-estimate`` routes it globally
(``global_route.tcl``, ``global_route.odb``), and at the top it also counts
the wires across the crossbar strip. ``LEVEL-check`` runs the floorplan and
scan check.

When a stage ends, make prints its summary lines, and when it fails, the end of
its log. A stage that fails has its checkpoint deleted, so that the next make
runs it again. The first line of every stage report gives the worst and total
negative setup slack at the slow corner and the number of slew and capacitance
violations, for example::

   cts: WNS 36.1 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps (corners slow and fast, propagated clocks), 0 slew and 0 capacitance violations

Before the clock tree the line is taken at the slow corner with ideal clocks,
in functional mode. From the clock tree on it also gives hold, with both the
slow and the fast corner loaded and the clocks propagated. The report then
lists the worst paths and the design area. Each setup repair also prints the
SLVT share (``SLVT: 1070 of 41072 cells, 2.6% (limit 35%)``), and the stages
from the clock tree on print the clock line of ``reports/clock.txt``.

Time and memory
~~~~~~~~~~~~~~~

The table gives what each stage took in the runs named. Run r26 measured the
slice's stages up to the global route at 2 threads, with the peak resident
memory of each OpenROAD process sampled every 5 seconds. The other rows come
from the router's own memory lines and from the run records. The top's other
stages were not timed in any run that kept the figure.

====================================== ======= ======== ============== ============= ==================
stage                                  level   threads  time           peak memory   run
====================================== ======= ======== ============== ============= ==================
technology set-up                      both    1        10 s           not sampled   r26
synthesis                              slice   1        1.5 min        below 1.3 GB  r26
floorplan and power grid               slice   2        26 s           not sampled   r26
global placement                       slice   2        2.5 min        1.1 GB        r26
scan stitching                         slice   2        18 s           0.7 GB        r26
placement repair                       slice   2        41 s           0.7 GB        r26
detailed placement and picture         slice   2        75 s           1.3 GB        r26
clock tree                             slice   2        3.2 min        1.4 GB        r26
global route and its repair            slice   2        3.1 min        2.0 GB        r26
detailed route                         slice   6        36.4 min       15.8 GB       r20, kept in r22
detailed route                         slice   4        49.6 min       15.3 GB       r23, slice rebuild
repair after routing, full route       slice   4        43.2 min       16.1 GB       r23, slice rebuild
global route and its repair            top     10, 12   about 20 min   not recorded  r21
detailed route                         top     10       59.9 min       32.1 GB       r23
repair after routing, full route       top     10       71 min         33.2 GB       r23
whole sign-off run                     top     12 jobs  33 min         not recorded  r23
====================================== ======= ======== ============== ============= ==================

Memory is the limit to watch. Two detailed routes at once, the top's and a
slice's, did not fit in 47 GB (run r23). The router's time grows as the
threads fall, from about 25 minutes at 8 threads (run r18) to 50 minutes at 4
(run r23) in the slice.

Restarting from a stage
-----------------------

A stage runs again when the content of its scripts, its settings, its margins,
the constraints or the sources changes, or when the checkpoint before it is
rebuilt. File dates of the checkout do not count. Each stage keeps the
checksums of its inputs in ``build/LEVEL/stamps/STAGE``, and make rewrites
that file only when they differ, so a changed script reruns its own stage and
those after it. A stage reads only its own margins, and the technology files
are replaced only when their content changes, so a new cts margin reruns the
flow from the clock tree and not from synthesis.

To run one stage again on the checkpoint before it, remove its checkpoint and
ask for it::

   rm build/crf_slice/cts.odb
   make slice-cts

The later stages then run again when you next ask for them, because their input
is newer. To go on from a checkpoint while make would rebuild an earlier stage
(after an edit that you know does not touch it), hold the earlier files back
with ``-o``, or mark the stages built with ``-t``. Runs r22 and r23 did both,
for example::

   make slice-final -o build/tech/tech.tcl -o build/tech/layer_rc.tcl \
     -o build/tech/layout_files.tcl -o build/tech/make_tech.log

Note that ``-t`` dates the targets after their stamps, so make will not rerun
them later for the change that you skipped, while ``-o`` holds files back for
that one run. Run ``make -n`` first to see what would run.

To run a stage by hand, for a trial in another folder, copy the checkpoint
before it into that folder and give the stage its environment, which make
prints with every stage::

   FLOW_LEVEL=crf_slice FLOW_BUILD=/path/to/trial TECH_DIR=build/tech FLOW_THREADS=2 \
     openroad -no_init -no_splash -exit flow/scripts/cts.tcl

A build folder written before the stamps existed has none, and would be
rebuilt in full. If you know that it matches the checkout, ``make adopt-build``
writes the stamps and dates them back. A build folder copied with its dates
(``cp -a``) into a fresh checkout of the same commit is reused as it is.

``make test`` runs the flow on one thread (``FLOW_THREADS=1``), so its
placement can differ from that of a run at the level's own count.

Technology set-up
-----------------

``make tech`` generates the set-up from the installed kit. The generator
``flow/tech/make_tech.tcl`` reads the Liberty files of the three corners and
the LEFs, sorts the cells by the written cell list, and writes five files to
``build/tech``:

* ``tech.tcl``, the file lists and the cell sets that every stage reads,
* ``layer_rc.tcl``, the layer resistance and capacitance,
* ``stage_margins.tcl``, the setup and hold margin of each stage,
* ``layout_files.tcl``, the extraction rules, the KLayout technology, the cell
  GDS files and the fillers of every flavour, which only the stages after the
  global route read,
* ``cell_report.txt``, the count of each class of cell.

The set-up only removes or tightens. It never adds a cell, a layer or a value
that the kit lacks. The generator stops with ``TECH FAIL`` when a Liberty file
or LEF is missing, when a cell that the list names is absent from any flavour,
when a pattern matches no cell, when a macro lacks a Liberty or LEF view, when
the RC names a layer that the technology lacks, or when the stage margins are
incomplete or grow from one stage to the next.

Cell list
~~~~~~~~~

The cell list is ``flow/tech/cell_list.tcl``. It names the AO, INVBUF, OA,
SIMPLE and SEQ groups of the LVT, RVT and SLVT flavours, which the generator
reads at SS, TT and FF. With the two register files they hold 608 Liberty
cells, which the generator sorts as follows (``cell_report.txt``).

===================== ============================================================ ======= ==========================================
class                 cells                                                        count   why
===================== ============================================================ ======= ==========================================
never used            flops without a scan twin of the same output (``DFFHQx4``,   190     a flop without a twin could not be
                      ``DFFLQx4``, ``DFFASRHQNx1``), and the small drives                  swapped for scan, and the platform keeps
                      (``*xp*``, ``*x1p*``), in every flavour                              the small drives out to ease routing
hold repair only      ``HB1xp67`` to ``HB4xp67`` in LVT and RVT                    8       delay cells add delay for hold and
                                                                                           nothing else, so no other step may
                                                                                           pick them
setup repair only     every other SLVT cell                                        136     fast but leaky, kept for the paths that
                                                                                           need them and capped at 35% of the cells
kept out of           ``SDF*``, ``ICG*``, ``DHL*`` and ``DLL*`` in LVT and RVT     48      the scan swap, the clock gate wrapper
synthesis                                                                                  and later stages place them
free                  the rest of LVT and RVT, the 48 above among them             272     no limit on LVT and RVT
===================== ============================================================ ======= ==========================================

The delay cells ``HB*`` are exempt from the small-drive patterns, so that hold
repair can use them and nothing else does. They are freed only for the hold
repair of the clock tree stage, the global route stage and the repair after
routing.

SLVT is freed only while setup is repaired and while the clock tree is built.
The cap is enforced in the flow by ``repair_setup`` in
``flow/scripts/load.tcl``, which every setup repair calls (placement repair,
detailed placement, clock tree, global route). After the repair it counts the
SLVT cells among all standard cells and stops the flow with ``FLOW FAIL: SLVT
share over the limit`` when they pass 35%. The project's check
``slvt_share`` counts them again on the final database. The share was 2.6% in
the slice (run r22) and 9.5% at the top (run r23).

The clock trees are built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` and from
``INVx4`` and ``INVx8``, all in SLVT, with ``BUFx12`` at the root. SLVT takes
about a sixth off each buffer stage of the slice's tree, and the tree and its
gates come to about 2% of the cells. The generator checks that none of them is
barred outright or kept for hold repair. The clock tree stage frees its own
cells while the tree is built, and bars every other cell then, because the
builder takes its dummy loads from any usable inverter. Flops map to
``DFFHQNx1`` to ``x3`` and ``DFFLQNx1`` to ``x3``, whose scan twins are
``SDFHx1`` to ``x3`` and ``SDFLx1`` to ``x3``. Tie cells are ``TIEHIx1`` and
``TIELOx1`` in LVT. Taps and end caps are ``TAPCELL``. The fillers and decaps
of every flavour fill the rows before the detailed route.

Layer RC
~~~~~~~~

Every stage before the detailed route estimates its wires with
``build/tech/layer_rc.tcl``. The generator writes it from the platform's table
(``setRC.tcl``), then this block's fitted table ``flow/tech/rc_table.tcl``,
which replaces the platform's values on the layers that carry signals, then the
project's ``flow/tech/layer_rc.tcl``, which gives M8 and M9 the extraction
rules' resistance so that grid analysis can run.

The fitted table gives each routing layer a resistance per micron and a
capacitance per micron of the form c0 + c1 x crowding. A net's crowding is the
mean count of global-route wires that share its gcells on its own layer, the
net included, taken over its global route. Coupling to neighbours is most of a
long net's capacitance, and it follows that count, which a single value per
layer cannot (run r25). The table was fitted to the routed layouts of release
1.0 (slice of r30, top of r31):

====== ============ ============ ========== ========== ========== =========== ============
layer  resistance   platform     c0         c1         mean       capacitance platform
       (ohm/um)     (ohm/um)     (fF/um)    (fF/um)    crowding   at the mean (fF/um)
====== ============ ============ ========== ========== ========== =========== ============
M2     29.7         46.2         0.0996     0.0151     5.29       0.1794      0.1845
M3     31.3         36.3         0.0762     0.0108     6.00       0.1412      0.1540
M4     18.0         20.3         0.0930     0.0179     5.63       0.1935      0.1894
M5     19.0         19.3         0.0859     0.0167     5.07       0.1708      0.1716
M6     11.9         11.9         0.1205     0.0191     4.98       0.2158      0.1761
M7     12.5         12.5         0.1011     0.0223     3.69       0.1837      0.1470
====== ============ ============ ========== ========== ========== =========== ============

The stages use it as follows.

* Placement and the clock tree have no route. They take each layer at its mean
  crowding, the length-weighted mean over both levels' estimated wires, which
  keeps each layer's total capacitance. The placement estimate's signal wire is
  the average of those layers over the signal wires' length (23.9 ohm/um,
  0.1749 fF/um), and the clock wire the same average over the clock nets'
  layers (20.0 ohm/um, 0.1694 fF/um), which the tree builder reads.
* The global-route stage (``route_guides.tcl``) estimates the route twice, with
  every fitted layer at crowding 1 and at crowding 10, blends each net between
  the two at its own crowding (``flow/scripts/crowding.py``), and reads the
  blend back with ``read_spef`` for each corner. It does so after its first
  route, so that its slew, setup and hold repair see the corrected values, and
  again after the route that follows the repair, before its last report. Nets
  with no global-route wire take crowding 5.46. The stage writes the estimate
  that it timed with last as ``guides_slow.spef`` and ``guides_fast.spef``,
  and the table's own estimate as ``guides_plain_*.spef``. Its log shows one
  net before and after, for example on the slice::

     Crowding: net4378 wire capacitance 18.491 fF in the table estimate, 20.610 fF as read back

* The resizer takes the values read back into its repair. A net whose
  capacitance was raised five times in the read file was buffered by the next
  ``repair_design`` (run r32). Nets that a repair changes are estimated again
  with the table at the mean crowding until the stage's second blend.
* The route-estimate preview (``LEVEL-route-estimate``) is not on the path to
  the layout and keeps the table at the mean crowding.
* Detailed routing, the repair after it and the final stage read OpenRCX
  extraction, which the table does not touch.

The generator is ``checks/rc_table.py``, run by ``make rc-table SLICE_RUN=rN
TOP_RUN=rM``, which writes ``flow/tech/rc_table.tcl`` with a header that names
the generator and the runs. For each level it extracts the final database with
OpenRCX, sums each net's routed wire by layer and its vias by cut, estimates
the global-route database once with 1 fF/um on each layer in turn (which gives
each net's estimated length on that layer, pin stubs included), and measures
each net's crowding from the same route. It then fits c0 and c1 of every layer
to the extracted capacitance of both levels by least squares on the relative
error. Nets shorter than 5 um, nets whose pins changed after the global route,
and nets that the current estimate misses by a factor of two or more are left
out of the fit, since their error does not come from the table (see the
outliers in run r32). A layer whose c1 comes out negative is fitted without
one, and the table is refused when a layer's capacitance is not positive at
crowding 1, 10 or the levels' 1st and 99th percentiles. Resistance is fitted
by least squares to the extracted resistance on the routed lengths and via
counts.

============================================= ============== ==============
fit on the release 1.0 layouts                slice          top
============================================= ============== ==============
all nets, with the crowding term              95.6%, +0.6%   92.5%, +0.7%
the same table at each layer's mean crowding  84.4%, -0.9%   81.0%, +1.2%
fitted on one half, tested on the other       95.4%, +0.7%   92.7%, +0.7%
the other half                                95.8%, +0.5%   92.4%, +0.7%
fitted on the other level only                95.2%, +1.8%   85.8%, +1.0%
platform table, as checked in r30 and r31     86.0%, +2.3%   78.1%, -0.6%
============================================= ============== ==============

Each entry gives the long nets (over 20 um) within 20% of extraction and the
total wire capacitance against extraction. The resistance fit holds every net
within 20% (median error under 0.1%), since OpenRCX computes a wire's
resistance from its layer and length. M2 and M3 come out 36% and 14% below the
platform's values.

Fitted again on the layouts of run r34, which were built with the table, the
fit gives every layer's resistance within 0.1% and its capacitance within 1%,
except M7 at +2.8%, and holds 94.0% (slice) and 92.4% (top) of the long nets.
The layouts did not move the fit, so the committed table stays as fitted on
release 1.0 (``make rc-table SLICE_RUN=r34 TOP_RUN=r34 RC_TABLE=scratch``).

On the layouts of run r39, built by one ``make signoff`` from an empty build
folder, the ``correlation`` check reads the global-route stage's own estimate
and holds 94.1% of the slice's 4,292 long nets (total +0.6%) and 92.8% of the
top's 9,494 (total +0.7%), with no endpoint past its margin at either level.
Release 1.0 held 86.0% and 78.1% on the platform's table.

To give the next block its own table, route it once with this table or the
platform's, run ``make rc-table`` on its layouts, and rebuild from the floorplan
with the new table, since every stage reads it. Judge the table on the run that
uses it, with the ``correlation`` check, and not on the run that it was fitted
to. If that run's layouts move the fit, fit once more on them and run once
more.

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to a margin that covers what the stage cannot see yet,
and the margins shrink as the wire estimates firm up. They are in
``flow/tech/stage_margins.tcl`` (ps).

============== ============ =========== ===================================================
stage          setup        hold        what the margin covers
============== ============ =========== ===================================================
synthesis      411                      wires, placement, clock to output, setup,
                                        uncertainty and derate, none of which ABC sees
place          80                       wires estimated from placement, the clock tree to
                                        come
cts            50           8           wires estimated from placement
global_route   30           6           the difference between guides and routed wires
route          0            6           the block's hold seen flat at the top
============== ============ =========== ===================================================

The margins were derived from the runs by timing every endpoint at each stage
and again on the extracted final database, and taking the loss between the
two, level by level. The loss includes what every later stage repaired, which
can only raise the slack. The table counts the endpoints that met a margin by
less than 50 ps, which are the ones that the margin has to protect (check
``correlation`` on the layouts of r22 and r23).

====================== ============ =========== ========== ========== ========== ================
stage, setup margin    level, run   endpoints   median     99%        largest    worst slack
                                                loss       of losses  loss       after extraction
====================== ============ =========== ========== ========== ========== ================
place, 80 ps           slice, r22   1,061       37 ps      69 ps      89 ps      +26.5 ps
place, 80 ps           top, r23     1,229       41 ps      152 ps     163 ps     -64.5 ps
cts, 50 ps             slice, r22   1,568       -11 ps     38 ps      58 ps      +26.5 ps
cts, 50 ps             top, r23     972         22 ps      120 ps     144 ps     -64.5 ps
global route, 30 ps    slice, r22   worst path  .          .          8 ps       +26.5 ps
global route, 30 ps    top, r23     worst path  .          .          55 ps      -60.1 ps
====================== ============ =========== ========== ========== ========== ================

The global route rows compare the stage's worst slack on the route estimate
(+34.5 ps in the slice, -5.0 ps at the top) with the worst slack that the
repair after routing found on the extracted wires (+26.5 ps and -60.1 ps),
since the check does not time the global route per endpoint.

In the slice every margin holds. No endpoint that met the placement or tree
margin misses setup after extraction, so the specification's result (no
endpoint more than 10 ps worse than its margin) is met there. The placement
margin of 80 ps covers 99% of the losses in the slice with 11 ps to spare, and
the largest loss exceeds it by 9 ps, which later stages repaired.

At the top the margins do not hold for 78 endpoints in the atomic unit's head
data and the crossbar allocator. ``u_atomic.head_data[126]`` met the tree
margin with 79.6 ps and ended at -64.5 ps. Covering 99% of the top's losses
would take about 150 ps at placement and 120 ps after the tree, and such
margins would buffer every path of the top for a few long ones through the
strip. The margins therefore stay as they are, and the losses are to be taken
by a setup repair on the extracted wires after routing, which the flow does not
have yet (run r23).

The synthesis margin leaves ABC 700 ps of the 1111 ps cycle. It cannot be
compared per endpoint, because the netlist is first timed after global
placement. There, before any repair and with ideal clocks, the slice's worst
slack was -34.7 ps and the top's -309.2 ps, and the placement repair brought
them to +80.9 ps and +6.9 ps (runs r22 and r23). The top's long paths run
through the strip and wait for the placement repair, which buffers them.

Hold is repaired from the clock tree on, at both corners. Its margins stay small
on purpose. A direct scan link between two flops on one clock leaf has only 10
to 20 ps of hold slack at FF, and a margin of 15 ps put a delay cell on 4,469
of the slice's 7,229 links (run r18). The worst hold slack at FF moved as
follows from stage to stage.

================================ ====================== ====================== ===============
step                             slice, run r22         top, runs r21 and r23  margin
================================ ====================== ====================== ===============
after the tree's repair          +4.0 ps                +5.2 ps                8 ps at cts
route estimate, before repair    +5.1 ps                -34.0 ps
after the global route repair    +6.0 ps                -9.3 ps                6 ps at global
                                                                               route
extracted, before repair         -1.6 ps                -12.6 ps
after the repair on extraction   +6.0 ps                +4.4 ps                6 ps after
                                                                               routing
sign-off, level alone            +5.0 ps                +4.4 ps
flat across both levels                                 +2.3 ps
================================ ====================== ====================== ===============

The slice lost 7.6 ps from the route estimate to extraction, more than the
global route margin, and the top lost 39 ps from the tree to the route
estimate. Hold is therefore repaired once more on the extracted wires. Timed
flat, hold came 2.1 ps below the top alone and 2.7 ps below the slice alone,
inside the route margin of 6 ps.

The hold margin after routing is applied on the extracted wires (see Repair
after routing). The route setup margin of zero is not used by any repair.

Slew and capacitance are repaired at global route to 20% inside their limits,
because extraction after detailed routing put scan enable pins up to 11% over
a limit that the estimate had met. That margin did not keep them under the
limit (run r18), and the scan enable nets are now also split at global route
into groups of at most 24 pins (run r20). They are repaired once more after
detailed routing, on the extracted wires, to 10% inside their limits (run r22).

Synthesis
---------

Synthesis reads the source list of ``designs/LEVEL.json``, elaborates with
``read_slang`` (``SYNTHESIS`` defined, assertions ignored) and keeps the
register files as black boxes. Initial values are dropped, because no kit flop
holds one and the reset sets every control register. The design is flattened
and synthesized generically without the built-in ABC pass, and the register
names are kept on the flops. Flops are then mapped to the LVT flops that have a
scan twin. Logic is mapped by ABC for delay at the slow corner, in LVT and RVT
only, against the synthesis margin, with a ``BUFx2`` driving each input and
about four gate inputs (3.9 fF) on each output. The ABC script is ``strash``,
``dch``, ``map``, ``topo`` and the timing-driven ``buffer``, ``upsize`` and
``dnsize``. Constants are tied to one tie cell of each kind, which the
floorplan stage later splits and spreads. The netlist must be fully mapped, or
the stage fails.

The top reads each slice as its ports alone, written from ``crf_slice.sv``, so
its netlist depends neither on the slice's inner modules nor on ``ENTRIES``.
Its cell report counts the top's own cells only.

The stage prints the cell count and area of ``reports/synth_stat.txt``. The
count includes the register files, so it is four more in the slice than the
count that sign-off gives (38,592 against 38,588, run r26).

The floorplan stage removes the buffers that ABC inserted before it counts the
cell area, because placement and repair buffer for the real wires.

Floorplan
---------

The outline, macros and pins of both levels follow the data flow, and the
reasons are given in the floorplan section of :doc:`spec`. This section gives
what the scripts do.

Slice
~~~~~

The floorplan stage swaps in the scan flops first (see scan below), and then
sizes the core from the cell area of that netlist.

=========================== ======================================================
setting                     value
=========================== ======================================================
utilization                 54%, macros counted with the cells
growth of the cell area     10%, for the tree, buffering and repair
aspect ratio                1.6, height to width
core margin                 1.08 um on every side
rows and sites              0.270 um and 0.054 um, the core snapped to both
routing layers              signals M2 to M6, clocks M4 to M6
pin layers                  M5 on the north and south edges, M4 on the west edge
=========================== ======================================================

The four register files are found by their place in the RTL hierarchy, and the
stage stops unless it finds exactly one for each role. They are placed ``FIRM``
in two columns against the long edges, the key table and the reorder data at
the south end and the two store halves centred between the south macros and
the issue stage, at least one channel clear of the south pair. The west column
is mirrored (MY), so that every pin edge faces the core.

Taps and end caps are placed every 25 um (the rule is 30 um), and the rows stop
3 um short of a macro in x and 1.08 um in y, which keeps the pin channels free
of cells. Tie cells are spread at least 5 um apart. Every input and output gets
a ``BUFx4`` port buffer. ``scan_en`` gets its buffer by a separate command,
because ``buffer_ports`` skips an input under case analysis.

The pins are placed by region. The cluster link goes on the south edge and the
top link on the north edge, both between the macro columns, and scan, reset,
configuration and events go on the west edge above the west macro column.
``clk`` is fixed at the middle of the north edge. Global placement places the
pins again against the placed cells, within the same regions.

Top
~~~

The top's outline is computed from the slice's LEF, not from the top's cells.

=========================== ======================================================
setting                     value
=========================== ======================================================
aspect ratio                2.5, width to height
port buffer band            3.24 um below the slices
crossbar strip              50 um above the slices
gap between slices          10 um, the pitch rounded up to 1.728 um
west area                   what the width leaves, 80 um at least
cells over the free area    70% at most, with 10% growth
slice halo                  1.08 um, kept free of rows
routing layers              signals M2 to M7, clocks M4 to M7
=========================== ======================================================

The slices are placed ``FIRM`` in R0 in a row along the south edge. The three
64x64 register files of the atomic unit are found by hierarchy and stand in a
row at the south of the west area, next to slice 0, 6 um apart, each with its
pins toward an open channel on its west side. Each cluster pin is placed
directly under the slice pin that it feeds. Coprocessor port P goes on the north
edge above slice P, ``clk`` at the middle of the north edge, and AHB-Lite,
``rst_n`` and scan on the west edge. The stage checks that every port that
reaches logic has a port buffer.

Beside the slices only the west area keeps its rows, so no cell can stand in a
slice's halo or in the channels between the slices. The halos get no placement
blockage, because the global placer counts every blockage against the free area
of each fence and then fails (GPL-0304). ``make top-check`` fails when a cell
stands within a halo. ``tests/cases/cell_in_halo.tcl`` moves a port buffer into
the halo of slice 0, and the check must fail on it.

Five fences hold the request path of the crossbar in the strip. The fence of
input stage N stands right above the opcode pins of slice N and holds the
stage's registers other than its data entries. The allocator's fence stands
halfway between the opcode pins of slices 0 and 3 and holds the allocator's
registers other than ``port_ready``, and the atomic unit's share counters. The
registers are found by name, and each fence also takes the logic whose loads all
lie inside it, found through the netlist. All five stand at the foot of the
strip, 14 um high, each sized so that its cells fill about 45% of it, because no
other cell may enter a fence. The floorplan log lists them (``Fence``).

Power grid
----------

Both levels join every ``VDD`` and ``VSS`` pin, build the grid with
``pdngen`` from the level's grid settings (see What a block supplies), and
check that every supply pin is on a grid that holds together. The grid of run
r28 is as follows (r23 in brackets where it differed).

===== ============================ ============ =========== ============ =============
level layer                        width (um)   pitch (um)  offset (um)  use
===== ============================ ============ =========== ============ =============
both  M1, M2                       0.018        0.54        0            cell rails
both  M5                           0.12         5.4         0.300        straps
both  M6                           0.288        5.4         0.513        straps
top   M7                           0.544        5.4 (10.8)  2.0          straps
top   M8                           1.6          10.8 (21.6) 4.0          mesh
top   M9                           1.6          10.8 (21.6) 4.0          mesh
===== ============================ ============ =========== ============ =============

Each slice draws 45.2 mW, about 65 mA, through the 28 pairs of M6 pins that
cross it. In the top's analysis most of a slice's drop lies along those pins
between the M7 straps that cross them. On the grid of r23, with 8 or 9 straps
of each net over a slice, a trial with the slices' power alone gave 2.40% on
``VDD``; with the resistance of M6 taken out it gave 0.41%, of M7 1.84%, of M8
1.98% and of the M6 to M7 vias 2.27%. The M7 straps therefore run at the M6
pitch over the whole top, 17 or 18 of each net over a slice, and the M8 and M9
mesh at 10.8 um. The same trial on the placed top of r28 gave 1.06% on
``VDD`` and 1.03% on ``VSS`` (run r28). M7 carries 4% of the top's global
route, and M8 and M9 carry no signals.

The slice's grid ends in block pins on M6, and the top's in block pins on M9.
At the top, a macro grid joins each slice's M6 pins to the M7 straps that cross
it. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the
default via arrays break the rule deck's spacing there, and the vias between M8
and M9 a cut pitch of 0.114 um.

The core grid's M5 straps stop at each register file and its grid halo. Each
register file therefore gets a macro grid of its own at both levels, with M5
straps of 0.12 um at a pitch of 1.08 um that join its M4 supply bars to the M6
straps crossing it. With only the core grid, the slice's first whole sign-off
run (r18) measured 1.10% of static drop on ``VDD`` and 1.01% on ``VSS``,
against the slice's limit of 1%, in the rows just beyond the two east register
files, which drew their 3.5 mW each through the one M5 strap left across
them.

At the top, the core grid stops 0.945 um from each slice, half a row inside the
slice's placement halo of 1.08 um. The slice's height puts both edges of that
halo on a ``VSS`` rail, the foot of the strip's lowest row and the top of the
port band's top row. Cut on the halo itself, as up to run r28, the M5 straps
ended on those rails' centre lines, where no via fits, and each rail reached
the straps only in the channels between the slices, 102.6 um apart above
slice 0 and from one side only above slice 3. Sign-off measured 2.262% on
``VSS`` there in r28. With the cut half a row further in, every rail of the
kept rows lies wholly on the straps, whichever net the halo's edge meets (run
r29).

Static IR drop is measured by sign-off on the final database, with the limits
of 1% inside a slice and 2% at the top. The flow does not analyse it. In run
r22 the slice's drop was 0.40% on ``VDD`` and 0.44% on ``VSS``, and in run r23
the top's was 2.40% and 2.22%, highest at the slices, over the top's limit.

Placement
---------

Global placement runs twice. The first pass places the cells without the pins
at the level's target density (0.62 in a slice, 0.60 at the top), the pins are
then placed against the cells, and the second pass is timing-driven and
routability-driven. The stage then checks the constraints, the macros and the
supplies, and writes ``global_place.odb``, which CI hands to
``signoff run --early``.

Scan stitching follows (see below). The repair stage fixes slew, capacitance and
fanout, and then repairs setup to the placement margin with SLVT allowed. At
the top it also buffers every net longer than 200 um (``max_wire_length``). An
ASAP7 wire of 400 um has about 300 ps of RC delay of its own, and in run r23 a
scan input ran 450 um from the west edge to slice 3 on one buffer, 967 ps into
the slice's input hold cell in flat timing, which the slice's timing model does
not show (see the integration notes). In the
slice, the case analysis on ``scan_en`` is lifted while slew and capacitance are
repaired, because the resizer leaves a net under case analysis unbuffered.
Detailed placement legalizes, optimizes the cell mirroring and checks the
placement. In the slice it also repairs setup again where legalization cost
slack, and legalizes the changes. It reports the utilization as sign-off counts
it (cells, taps and macros over the core) and, at the top, also over the area
beside the slices.

At the top, both legalizations may move a cell up to 150 um
(``legalize_displacement``). The resizer buffers a long net at its midpoint,
which can lie over a slice, and the legalizer's default reach is about 27 um
in each direction. In the first build with the allocator change, a
``BUFx16f`` on a net from the strip to the west area was left 30 um inside
``u_slice0`` and detailed placement stopped (``DPL-0036``).

Until the clock tree exists, every figure in these reports is at the slow
corner with ideal clocks, in functional mode.

Scan
----

The floorplan stage replaces every plain flop by its scan twin under the same
name, before the cell area is counted. The scan enable goes to the buffered
``scan_en``. At both levels the global placement stage then splits the scan
enable's net into tiles of 20 um, each with a ``BUFx4`` at the centre of its
loads, before the cells are placed with timing. Until the chains are stitched, each flop's scan input takes its own
output, so that no timing check is left without an arrival. The stage stops if
any flop is left without a twin.

Chains are stitched by location after global placement. The flops are sorted
along a serpentine of horizontal bands, one band for every two chains, and cut
into chains whose lengths differ by one flop at most. Each chain starts at a
``BUFx4`` beside its ``scan_in`` pin and ends at a ``BUFx4`` beside its
``scan_out`` pin, and tie cells left without a load are removed. The stage
stops before it stitches a chain longer than 300 flops.

======= ========= ============== ==========================================
level   chains    scan ports     flops per chain, as built
======= ========= ============== ==========================================
slice   40        0 to 39        180 or 181 (7,229 flops, run r22)
                  of the slice
top     56        160 to 215     262 or 263 (14,690 flops, run r23)
======= ========= ============== ==========================================

The top stitches only its own flops. The slices' chains run from the top's
ports straight to the slices. The order of every chain, from ``scan_in`` to
``scan_out``, is written to ``build/LEVEL/scan_chains.txt``, and a one-line
summary of each chain to ``reports/scan_chains.txt``. Each ``SDFH`` passes on
its inverted state, which the pattern generator must know (see
:doc:`integration`).

Clock tree
----------

``cts.tcl`` reads the placed database at the slow and the fast corner. It first
takes the register files' clock pins (``rclk`` and ``wclk``) off the clock net,
because the tree builder would otherwise put them on a macro tree of their own
and clock them well apart from their flops. Where a level sets
``clock_regions`` (the top), the slices' clock pins come off as well, for the
trunk described below.

The clock gates are then given the flavour of the clock cells. The wrapper
``crf_clock_gate`` instantiates ``ICGx5`` in RVT, for which the kit ships a
simulation model, and the stage swaps each gate for its SLVT twin of the same
footprint.

Where a level sets ``gate_flop_limit`` (16 in the slice), every gate drives its
flops directly, and no tree is built below it. A gate with more flops than the
limit, or with flops spread over more than ``gate_group_span`` (half-perimeter
of their box), is split into clones, one for each group of neighbouring flops,
with the groups found by halving the flops along the longer side of their
spread until each holds no more than the limit and spreads no further than the
span. The span was added after run r33, in which two clones of the slice drove
flops in clumps 64 um apart and across 83 um, and their clock pins reached
69 ps of slew at TT after extraction, against 60 ps. Each clone takes the gate's enable and test
enable and is placed at the centre of its group. A tree below a gate would add
two or three buffer levels, and the builder would add delay buffers to every
other branch to balance them. The enables and the scan enable that now reach
the clones are buffered by ``repair_design`` before the tree is built, with the
case analysis on ``scan_en`` lifted while it runs, as in the placement repair.

The tree is then built with ``clock_tree_synthesis`` from the written clock
buffers, ``BUFx12`` at the root, with sink clustering and clock net repair. The
builder takes its dummy loads from any usable inverter, so every cell other than
the written clock cells is barred while it runs, and the stage fails if the tree
holds any other cell. The clock gates are sinks of a tree of their own, and the
ungated flops of another, which the builder forks from the same root and
balances against the first. The level's settings give the leaf buffer and the
cluster sizes, and the builder chooses them where a level gives none.

=============================== ======== ======== ============================================
setting                         slice    top      effect
=============================== ======== ======== ============================================
``gate_flop_limit``             16       16       flops on a gate, beyond which it is cloned
``gate_group_span``             60 um    60 um    spread of a gate's flops, beyond which it is cloned
``leaf_buffer``                 BUFx12   BUFx12   leaf buffer of both trees
``register_cluster_size``       20       20       flops on a leaf buffer
``register_cluster_diameter``   30 um    30 um    span of the flops on a leaf buffer
``gate_cluster_size``           16       16       gates on a leaf buffer
``gate_cluster_diameter``       30 um    30 um    span of the gates on a leaf buffer
``clock_root_at_pin``           1        1        root buffers placed beside the ``clk`` pin
``clock_regions``                        6 boxes  one tree for each region, joined by a trunk
``clock_trunk_spacing``                  60 um    largest distance between trunk repeaters
``clock_delayed_sinks``                  none     clock pins clocked late on purpose
=============================== ======== ======== ============================================

These are the values of runs r22 and r28. The top used clusters of 30 flops
within 40 um until run r23, which left 7 clock pins at 60.5 ps of slew at TT
against the limit of 60 ps.

Clock wires are estimated on M5 (see the layer RC above).

After the tree, each register file is hung on the register tree beside its
nearest ungated flop. A ``BUFx12`` of its own drives both clock pins from the
net that feeds that flop's leaf buffer, so the register file is clocked with its
neighbours. Its clock pins take 25 fF each, and on a shared leaf they would
break the clock slew limit.

At the top, one tree over the whole core does not work. The slices fill the
core between the crossbar strip and the port band, the builder's branch points
fall on them, and the legalizer moves those buffers to the rows above or below.
In a trial on the placed top of r16, one branch ran about 450 um, and 2,652
flops were clocked 450 to 545 ps after the clock pin while the rest came at 285
to 405 ps. The top therefore sets ``clock_regions``: the strip in four and the
west area in two, each a box in microns. Before the tree is built, every clock
sink goes to the region that holds it (or the nearest), and each region's sinks
move to a net of their own, driven by a ``BUFx12`` at their centre. The builder
then builds one tree for each region net (``-clk_nets``), with the same gate and
register trees inside it as in the slice.

``clock_trunk.tcl`` then joins the regions and the slices to the clock pin. A
``BUFx12`` beside the pin drives one branch for each region, and one for the
slices. Each branch runs along the rows below the pin and then down to its
region buffer, with a ``BUFx12`` every ``clock_trunk_spacing`` (60 um). The
slices' branch ends in a binary tree with a buffer beside each slice's clock
pin, so the four slices get the same arrival. The tree builder's repair of
long clock wires puts repeaters on the ``clk`` port's net, and once the trunk
has taken that net's sinks those repeaters have no driver, so the trunk takes
out every buffer and inverter whose input is undriven (run r23, where two such
chains failed sign-off's structure check). The trunk then counts, for each
branch, the mean of its flops' late arrival at the slow corner. For the
slices, that is the mean pin arrival plus the middle of the clock tree path
that their slow Liberty view gives (``min_clock_tree_path`` and
``max_clock_tree_path``). The mean is used and not the middle of the range,
because most of a region's flops are gated and come a gate's delay after the
rest. Each branch then gets ``BUFx4`` delay buffers at its start, or loses
some, so that its mean comes to one target. The target is searched over one
buffer's delay for the smallest error after rounding, which is at most half a
buffer (about 11 ps). Further counts, with the delay per buffer measured on
the buffers in place, correct the first.

To report each region's flop arrivals (earliest, mean, latest, and the means
of its ungated and gated flops), its trunk branch and the slices' pin
arrivals for a checkpoint, run ``flow/scripts/clock_regions.tcl`` with
``CLOCK_STAGE`` set to ``cts``, ``guides`` or ``final`` and the stage
environment. It writes ``reports/clock_regions_STAGE.txt``.

``clock_delayed_sinks`` names clock pins that the level clocks late on purpose,
each with a number of ``BUFx4`` stages that ``insert_buffer`` puts in front of
them on their leaf net. Until run r28 the top delayed the AHB read data
registers (``u_regs.ahb_hrdata``) by two buffers, because their data came from
the address inputs through a chain of 18 cells. The register slave's read mux
is now balanced (run r29), and the top sets none. Such registers are often port
registers, which sign-off holds to within 5% of the period (55 ps) of the mean
clock arrival, so three buffers (about 65 ps) would be too many.

Where ``clock_root_at_pin`` is set, the buffers that the ``clk`` port drives are
then placed beside its pin. The port's driving cell in the constraints is a
``BUFx4``, which is slow on the long wire to the middle of the tree, and the
root ``BUFx12`` drives that wire instead.

The stage then sets ``::clock_tree_built`` and reads the constraints again. The
port budgets in the constraints count from the registers' mean clock arrival,
which now comes from the propagated tree (``at_mean_arrival`` in the sign-off
helper that the constraints read). Setup is repaired to the cts margin with
SLVT allowed, and hold to the hold margin at both corners with the ``HB``
delay cells freed for that step alone. Detailed placement legalizes the new
cells.

``reports/clock.txt`` gives the late insertion delay at the slow corner to every
flop and to every macro clock pin, its spread, and the worst clock pin slew,
with OpenSTA's latency and skew reports below it. Note that OpenSTA's latency
report takes its minimum from the fast corner and its maximum from the slow
one, so the skew that it prints mixes the two corners. The targets are 595 ps
of insertion across both levels, of which 220 ps are budgeted inside the slice,
and 100 ps of skew. The clock tree is reported in the same way at every later
stage. The stage's own line covers one level. Insertion and skew across both
levels are measured by the project's check ``flat_timing`` on the final data.
The trees of runs r22 and r23 gave these figures at SS::

   Clock: 7229 flops at 145.8 to 215.6 ps, 4 macro clock pins at 191.5 to 201.9 ps, insertion at most 215.6 ps, spread 69.8 ps, clock pin slew at most 63.2 ps (slow corner, late)
   slow corner: 43663 clock pins, insertion 386.8 to 481.8 ps, skew 95.0 ps

The first line is the slice's final stage, the second the flat check on both
levels' final data.

Routing
-------

``route_guides.tcl`` routes every net globally, the clock tree included, with
the layer adjustments and route options of the level. It then repairs slew and
capacitance, setup to the global route margin and hold to its hold margin on
the routed wire estimates, legalizes the new cells and routes every net
again. An incremental route of the changed nets wound one of the top's nets
through the strip (run r21). The case analysis on ``scan_en`` is lifted while slew and capacitance
are repaired, as in the placement repair, because the scan enable reaches every
clock gate and clone. Antennas
are checked by the technology's rules, and repaired where any are found (ASAP7
has none). Read the congestion report and the stage report of ``guides.odb``
before you route in detail.

Before the global route, every net that drives more than
``route_scan_enable_limit`` scan enable pins (``SE`` of the flops and clock
gates) is split. The split ran after the route at first, but at the top the
incremental route that followed it left nets whose routes missed pins, and the
repair stopped with ``RSZ-0074`` (run r21). Its pins are
halved along the longer side of their box until each group holds at most that
many, and each group gets a ``route_scan_enable_buffer`` at its centre. The
placement repair had hung 80 to 100 scan enable pins on one ``BUFx24`` over
about 18 um, and on such a net the wire's resistance, not the driver, sets the
slew at the far pins. The estimate at global route read at most 278 ps there,
and extraction 377 ps, against the limit of 320 ps. Both levels set the limit
to 24 pins and the buffer to ``BUFx4``. Route in detail only with no overflow and with setup
and hold nearly met.

The top routes with ``-resistance_aware`` (``route_options``), which gives the
nets of least slack the layers of least resistance. Without it the router sent
some of the top's long nets two to six times their length through M2 and M3,
and setup at global route was about 215 ps worse (run r16).
``global_route.tcl``, which estimates the route of the placed level, uses the
same options.

``detail_route.tcl`` fills the rows first, because decap cells added after
routing can break spacing to the wires. The filler placer matches each gap to
the threshold flavour beside it, so it gets the fillers and decaps of every
flavour. The router then routes on the level's signal layers (up to M6 in the
slice and M7 at the top, M1 for pin access) and writes its remaining violations
to ``reports/route_drc.rpt``. M8 and M9 carry only the supply.

After the route, antennas are checked by the technology's rules and, where
any are found, the fillers are taken out, diodes are placed, the fillers put
back and the nets routed again, three rounds at most (ASAP7 has no rules, so
none run). A level's settings can bound the router's passes with
``route_end_iteration`` (the router's ``-droute_end_iter``), and the stage then
writes ``routed.odb`` with the violations that remain. Neither level sets it.
The slice routes clean in 25 to 30 minutes at 7 or 8 threads (run r18), and
in 36 minutes at 6 threads (run r20). With
the old clock tree of 2,630 cells, the router's first pass alone took 35
minutes and left 14,249 violations, so a slow first pass is worth a look at
the clock tree and the delay cells before the router's settings.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

``detail_route.tcl`` extracts the routed wires after it writes ``routed.odb``
and writes them to ``routed.spef``. ``route_repair.tcl`` then reads the routed
database with that SPEF at both corners and takes the fillers out. It repairs
slew and capacitance to 10% inside their limits, with the case analysis on
``scan_en`` lifted as at global route, and then repairs hold to the route hold
margin with the ``HB`` delay cells. Every net that the repair leaves alone
keeps its extraction, and every net that it changes is estimated from its
placement (``est::set_parasitics_src placement``). Without a source the
resizer took a changed net to have no wire and sized new buffers for no load,
which left a ``BUFx2`` driving a long net at 0.521 ns of slew (run r23). The
global route kept in a routed database cannot serve as the source, because the
router trims the guides to its pin access, and the resizer's trees built from
them miss pins (``RSZ-0074``, run r23). The placement estimate of those nets
takes the wire of a long routed net, not the table's mean signal wire
(``long_net_rc.tcl``): the mean of M2 and M3 in the block's table, their
capacitance at the table's stated crowding, both times 1.24 for the route's
length over the Steiner tree, which gives 0.0378 kOhm/um and 0.197 fF/um
against the mean's 0.0239 and 0.175. The router lays the long nets that the
repair adds mostly on those two layers (45% in run r30, 90% on one net of
r34) and about 1.24 times as long as their Steiner tree (r30). On the mean
wire the repair of r34 left a buffer 195 um from its load, and the load read
321 ps of slew against 320 at sign-off. The routed cells are then held in place
(``FIRM``) while the new and resized cells are legalized around them, so that
the timing that the repair saw on their extracted wires still holds, and the
fillers are put back. The wires of every net whose pins changed, or whose
cells moved or changed size, are taken out, and the router lays those nets
again on the routed wires, in 14 to 17 minutes at 6 threads in the slice
(runs r20, r22 and r28). Before r29 these wires were left in place, and at the
top that route stopped twice with ``DRT-1231`` (a pin without an access
point) on the scan enable pin of a flop of the response input stage (runs r23
and r28). Run r33 traced the cause: the first route splits a wire at the
edge of one of its workers, the split can end on a pin shape beyond the pin's
last access point, and the route on the routed wires then gives the pin to the
worker that holds the end, which has none of the pin's access points. The
stage therefore also takes out the wires of every net with an end on a pin
away from its access points (``pin_wire_ends.tcl``; 6 nets in the slice of
r33). When the router still stops on that error, the stage ends with
status 3 and ``route_repair.sh`` runs ``route_full.tcl`` in a session of its
own, from the repaired and legalized database (``repair_legal.odb``), with the
wires of the named pin's net taken out too. It does so up to three times, each
time with every pin named so far. Only then does it take out the routes of
every signal net and route the whole level again, which costs as much as the
first detailed route, about an hour at the top at 12 threads. A second route
in the session whose route had stopped kept 1,819 violations through 64 passes
(run r28), so every retry starts a new session. A full route
moves wires that the hold repair counted on, and in the slice it left one
endpoint 1.2 ps short of hold (run r23), so it is kept for that case. The stage writes
``repaired.odb`` and its remaining violations to ``reports/repair_drc.rpt``. It
fails on any antenna violation, because it runs no antenna rounds.

Without this stage the last hold repair was the one at global route, and the
route hold margin was never applied. The route estimate had hold at 5.4 ps, and
the extracted slice missed it by 0.1 ps on a scan link between two leaves (run
r18). With the stage, hold is 5.0 ps at FF in sign-off (run r22).

The slew repair catches nets that extraction reads well above the estimate. The
estimate takes an average capacitance per micron for each layer, while a long
wire between two neighbours on the adjacent tracks couples to both over its
whole run. The data net ``r1_data[46]`` runs 84 um on M5 from an ``INVx1`` with
such neighbours on both sides. The estimate gave it 14.6 fF of wire and 236 ps
at the flop, inside the global route margin, and extraction gave 19.1 fF and
323 ps against the limit of 320 ps (run r22). The repair buffers such a net on
the extracted wires. The wires of the new buffers carry no parasitics until the
final stage extracts them, and the 10% margin leaves room for them. On the scan
enable nets of run r18 the same repair changed nothing, because there the
wire's resistance, not the driver, set the slew. Those nets are split at global
route (see Routing).

Setup ECO
~~~~~~~~~

``setup_eco.tcl`` extracts ``repaired.odb`` and times both corners on it. Every
standard cell whose output lies on a path that misses setup is swapped to its
SLVT flavour, which has the same size and pins, so that no cell and no wire
moves and the extraction stays valid. Flops, clock gates, clock buffers and
delay cells keep their flavour; repeaters of every size may swap. Until r44
the procedure also kept ``BUFx12``, ``BUFx16f`` and ``BUFx24`` in their
flavour, and on the top of r45 (r44 taken through its final ECO) four
``BUFx16f`` repeaters on the worst path were still RVT: swapping them took that path from -75.0 ps to
-1.0 ps on the same extraction. A cell is swapped only where its output
keeps 20 ps of hold slack at FF. The stage repeats until no failing path has a
cell left to swap, holds the SLVT share to its limit, and writes the swaps to
``setup_eco_swaps.tcl``. It writes no database, because extraction drops the
router's patches from the database in memory. On the top of run r23 one round
swapped 1,364 cells and took setup from -64.5 ps to +0.9 ps, with hold
unchanged at +4.4 ps and the SLVT share from 9.5% to 11.7%. The slice of run
r28 met setup and needed none.

Final database and GDS
----------------------

``final.tcl`` reads ``repaired.odb``, makes the setup ECO's swaps, and renames every signal net that
shares its name with an instance, adding ``_net``. A SPEF file names a net's
inner nodes ``NET:N``, and OpenSTA takes such a name for a pin of the instance
of that name, so the net's parasitics do not load. The top's 900 scan enable
leaf buffers once shared their names with their nets (run r23); the split now
names the nets apart, and the rename is a guard. The stage then connects the
supplies, checks the grid, and writes ``final.odb``, ``final.v``, ``final.def`` and ``final.sdc`` before it extracts,
because extraction drops the router's patches. It then extracts the wires once
with the kit's OpenRCX rules, since ASAP7 has one set, writes ``final.spef``,
and reads it at both corners for the final report.

Level ECO on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level can end the final stage with an ECO of its own in
``flow/LEVEL/final_eco.tcl``, which make runs after ``final.tcl`` when the
file exists and counts in the stage's stamp. The slice has none. The top's
reads ``final.odb`` with its extraction and changes it in four steps, then
writes every final file again and extracts them once more:

#. It slows the top's register subtrees that arrive before a floor of 378 ps
   at SS, by a smaller clock buffer at the highest subtree root that can move
   by the whole shortfall without passing the top's latest register. The
   slices' latest flops arrive at 472.8 ps in flat timing, and the atomic
   unit's order table (clock region 5) at 369.8 ps, 103.0 ps of skew
   (run r30). The top's own timing gives its registers the same arrivals as
   flat timing, so the floor holds the flat skew within 95 ps. No register's
   clock edge may become slower than the worst one already in the tree. The
   floor is 383 ps since run r39, whose slices' latest flop arrived at
   477.3 ps. A register that still arrives before the floor on a branch net,
   among leaf buffers, gets a clock buffer of its own, since no subtree root
   can slow it. In r39 ``u_atomic.returned_index[4]`` sat on such a net at
   373.7 ps in flat timing, 103.6 ps of skew, and the buffer takes it to
   387 ps on the r39 database.
#. It repairs slew and capacitance on the extracted wires as the repair after
   routing does, with the scan enable released, and then splits every net
   that still misses its limit by a buffer halfway between its driver and the
   centre of its loads. The repair after routing of r30 had split long nets on
   an estimate with the average layer's resistance and capacitance, the router
   laid them about 1.24 times their Steiner length with 45% on M2 and M3, and
   58 pins reached up to 0.496 ns against 0.32 ns. The resizer left those nets
   as they were, because its estimate found their drivers strong enough, so
   the split is made here. The nets that the ECO changes are estimated with
   the long-net wire of the repair after routing; until run r34 the ECO took
   1.3 times the table's mean instead, 5% less wire delay.
   Every net of a buffer that the ECO adds is split in the same way where its
   farthest load lies more than 120 um from the buffer, or where a load's
   estimated slew exceeds the limit divided by 1.3. In run r34 the repair
   spaced its new repeaters up to 168 um apart, on the block's table, whose
   mean signal resistance is 26% below the platform's value that the factor
   of 1.3 was set against, and one such hop reached 383 ps after routing. A
   ``BUFx24`` that it added drove a scan enable to 17 loads up to 112 um away,
   inside both the hop limit and the repair's 10% margin (288 ps on the
   estimate), and extraction read 373 ps there, 1.3 times that.
#. It repairs hold to the route margin and swaps cells on paths below the
   route's setup margin to their SLVT flavour, as the setup ECO does.
#. It legalizes the new and resized cells around the routed ones and routes
   the nets that changed on the routed wires.

On the top of run r31 the ECO resized one trunk repeater, added 35 buffers and
4 delay cells and routed 41 nets again. The route took 58 minutes at 11
threads and 35.7 GB, about as long as the repair's route of 326 nets, because
the router's first pass covers the whole die. The whole final stage took 80
minutes.

Sizing where setup still misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``final_sizing.tcl`` runs after the level ECO at every level. It reads
``final.odb`` and ``final.spef`` in a new session and stops at once where
setup is met. Otherwise it sizes cells up on the paths below the route's
setup margin plus 20 ps, with no buffer, clone, pin swap, removal or flavour
change, and estimates the nets of the sized cells from placement with the wire
of long routed nets, as the repairs after routing do; the 20 ps cover that
estimate until the next extraction. It then repairs hold, legalizes the sized
cells around the routed ones, lays every changed net again, and writes and
extracts the final database; the last swaps below read it back. The resizer
takes out the wires of the nets of a cell that it sizes, and the router lays
every net without one. The Vt swaps cannot help a path whose cells are all
SLVT already: on the top of r45 with repeater swaps (r44's route), one path
from ``u_atomic.take_ready`` to a spare clock gate's enable stayed at -1.0 ps
with none left to swap. This stage sized 9 cells (among them ``place17904``,
a ``BUFx2`` driving 21.9 fF, to ``BUFx4f``), the route left no violation, and
the last swaps read +16.5 ps with hold at +6.0 ps. Its route on the routed
wires took about 25 minutes at the top.

Last swaps on the final extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``final_swaps.tcl`` ends the final stage at every level. It reads
``final.odb`` and ``final.spef`` in a new session, swaps cells on paths below
the route's setup margin to their SLVT flavour by the rule of the setup ECO,
and writes ``final.odb``, ``final.v`` and ``final.def`` again where it swapped
any. It extracts nothing, so the database keeps the router's patches, and the
SPEF stays valid because a swap moves no pin. A level ECO estimates the nets
that it changes before it routes them, and the route can take more: on the
top of run r34 the ECO expected +13.9 ps and its route left -12.6 ps, which
23 swaps took to +6.3 ps. The new session also times the port paths against
the tree as the ECO left it, which the ECO's own session does not, and its
report is the stage's last one.

``gds.tcl`` streams ``final.def`` with KLayout. The DEF is read with the kit's
technology file and layer map, and with every LEF named by its full path, since
the technology file's own LEF paths count from the DEF's folder and a DEF read
from elsewhere loses its vias with only a warning. The cells are then filled
from the kit's cell GDS files, and at the top the slices from
``build/crf_slice/final.gds``. The register files have no layout in the kit and
stay empty. Any other empty or orphan cell fails the stage.

Each pin shape of the level is drawn on its metal layer as well as on the pin
purpose (datatype 251), where the DEF reader alone puts it. The router ends a
wire at its pin's access point, which can lie inside the pin shape: at the
slice's top edge the slice's drawn M5 ends 40 nm inside the outline, and the
top's wire, which ends on the pin of the slice's LEF, 13 nm beyond it, so the
two meet on the drawn pin shape.

A merged stream replaces the cells of the same name, and the grid builder
names a generated via by its layers, cut count and cut pitches alone: the
slice's and the top's M5 to M6 grid vias share one name and differ in their M6
enclosure (278 and 270 nm). So before any stream is merged, the level's own
via cells are renamed ``LEVEL_VIA_...`` (the slice's GDS holds
``crf_slice_VIA_...``), and the stage fails if a merge redraws any of them.
``make gds-via-names-case``, one of the landing checks, streams a small level
whose grid via ends on its strap's edge beside a block stream that draws a via
of the same generated name 8 nm taller, and must find the level's M6 one
rectangle; with a block stream that holds the level's renamed via, the stage
must fail.

The sign-off configurations read ``final.odb``, ``final.gds`` and ``synth.v`` of
each level (the ``[files]`` table).

Slice views for the top
-----------------------

``make slice-views`` (or ``make top-views``) writes the slice's LEF and its
Liberty views at the slow, typical and fast corners from
``build/crf_slice/final.odb``, timed on its extracted wires and propagated
clock tree. Each corner is written in a session of its own, because with
several corners loaded every view gets the slow corner's clock to output. The
constraints are read without the driving cell on ``clk``, which the timing
model would otherwise count into every arc. The Liberty view gives the slice's
insertion delay on its clock pin, which the top's tree balances. The LEF's
obstructions on M1 to M6 are widened to the whole outline, because the writer
covers only the occupied area and left a strip of 1.05 um open along the east
edge, where the top's router ended an M6 wire on the obstruction's edge and
left a short (run r23).

Every input pin and bus of the Liberty views gets a ``max_transition`` equal to
the slice's own cell limit (320 ps), which the writer leaves out. Without it
the top never checked the slew at a slice's inputs. In run r39 the top drove
``u_slice3/rst_n`` at 780 ps, the slice's input hold cell there took 653 ps in
flat timing against 149 ps in the slice's own timing, and flat setup missed by
114.6 ps on that one path. Read with the limits, the r39 top has 23 slice pins
over 320 ps, all of which its repairs fix once the views carry the limit.

``SLICE_VIEW_STAGE`` names another checkpoint of the slice to take the views
from, for an early look at the top. With ``guides`` they carry the slice's
built tree, timed on the placement estimate. With ``placed`` the slice has no
tree yet, and its budgeted insertion delay of 220 ps (``SLICE_INSERTION_PS``)
is charged as clock latency. Such views serve the top's floorplan and
placement, but not its clock tree. The placed slice's clock pin still drives
every flop of the slice on one net, so the view gives it the whole net's
capacitance, and the top's trunk measured the slices' clock pins at about
1,400 ps and delayed every region to match (run r29). Use views from
``guides`` or later for the top's clock tree. The top's floorplan depends on
the views, so any change to them reruns the top from its floorplan.

Checks built into the flow
--------------------------

A check that cannot run fails the stage.

============================================ ================================= ===========================
check                                        stage                             fails when
============================================ ================================= ===========================
kit files, cells, layers and margins         ``tech``                          anything named is missing
every SDC query matches an object            floorplan, global placement       a query matches nothing
every endpoint is constrained                global placement                  ``check_setup`` reports
macros are legal                             global and detailed placement     a macro is outside the
                                                                               core, off the grid, in a
                                                                               bad orientation, or on
                                                                               another
supplies are connected                       grid, global and detailed         a supply pin is open or
                                             placement                         the grid is broken
every flop has a scan twin                   floorplan                         a flop is left plain
chain length                                 scan stitching                    a chain passes 300 flops
SLVT share                                   every setup repair                SLVT passes 35%
every top port has a buffer                  top floorplan                     a port reaches logic
                                                                               unbuffered
top cell area                                top floorplan                     cells pass 70% of the
                                                                               free area
the tree holds only the written clock cells  clock tree                        the builder placed another
                                                                               cell
the database holds a global route            detailed route, repair after      ``guides.odb`` or
                                             routing                           ``routed.odb`` has none
no antenna violation after the repair        repair after routing              the checker finds one
every cell of the GDS has a layout           GDS                               a cell other than a register
                                                                               file is empty, or a cell is
                                                                               an orphan
============================================ ================================= ===========================

``make slice-check`` runs ``tests/floorplan_check.tcl`` on the placed slice. It
holds the settings and the database to the floorplan and scan targets: the
utilization within 2 points of 54% and the aspect ratio within 0.1 of 1.6, the
side of every pin and no pin above M6, every macro pin edge facing the core
with no cell within 3 um of it, 3 um between macros, no routing above M6, and
40 chains of at most 300 flops, each traced from its ``scan_in`` through its
flops to its ``scan_out``. ``tests/cases/wrong_pin_edge.tcl`` moves a pin to
the wrong edge, and the check must fail on it.

``make test`` runs every landing check, also after one has failed, and fails
if any failed. The checks are the function checks of both levels with
``signoff``, the slice flow through detailed placement, ``slice-check``,
``signoff run --early`` on the slice's ``global_place.odb``, top synthesis, the
slice's views from its placed database, ``signoff run --early`` on the
top's netlist, the metal shapes check on legal and faulty shapes
(``make metal-shapes-cases``), and the stream stage's via names
(``make gds-via-names-case``).

The checks share the ``THREADS`` cores. The top's function check starts first,
in the background, on all cores but one. The flow, the floorplan check, the
views and both early runs take the last core one after another, because the
flow keeps a second thread busy only for seconds at a time. The slice's
function check follows on every core once both are done. A background run's
output is held in ``build/checks/top_function.log`` and printed when the run
ends. From an empty build folder at ``THREADS=4`` the checks take about 20
minutes, of which the top's function check, mostly its mutants, takes 14.

Known limits
------------

These are the limits of the flow as it stood in runs r22 and r23. Each stands
in ``signoff/pending`` where it leaves a sign-off item open.

* No stage after the global route repairs setup. At the top the worst slack
  fell from -5.0 ps on the route estimate to -60.1 ps on the extracted wires,
  and a setup repair tried on the routed database stopped with ``RSZ-0074``,
  because the global route kept there no longer matches every routed net
  (run r23).
* The repair after routing routes every signal net again from the global
  route, which moves wires that its hold repair counted on. A rebuild of the
  slice with it ended 1.2 ps short of hold on one endpoint (run r23).
* The layer RC is the platform's table. The fitted table was rejected, and the
  share of long nets within 20% of extraction is below 90% at both levels.
* The wires of the buffers that the repair after routing adds carry no
  parasitics until the final stage extracts them, and nothing repairs them
  after that. The top's worst slew at SS is such a net (run r23).
* Every repair works in functional mode, at the slow corner for setup and at
  both corners for hold. Shift mode is judged by sign-off and flat timing only.
* The flow does not analyse IR drop. Sign-off measures it on the final
  database.
* No make target writes the top's LEF and Liberty views or gathers the
  hand-off, and no metal-only ECO script exists.

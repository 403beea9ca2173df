Integration notes
=================

Cabourg-CRF is integrated as one hardened block, ``crf_top``, which holds the
four hardened slices. It sits between the four engine clusters and the four
lookup coprocessors of one processing complex, on the fabric clock ``clk``,
with an AHB-Lite register slave for software. The ports, link protocol,
ordering rules and registers are specified in :doc:`interface`. These notes
give what the chip must provide around the block and what it can rely on.

Every figure below names the run that measured it. The slice's figures come
from run r30 and the top's from run r31, the layouts of release 1.0, and both
pass their sign-off runs. They have not been measured again on release 1.1's
layouts (run r47), whose sign-off, flat timing, IR drop and power figures are
in that run's record; the outline, the pins and the die sizes are the same.
The open items are listed at the end.

Outline and pins
----------------

The block's die is 508.95 x 204.66 um, with a core of 506.79 x 202.50 um
(run r31). Its signals use M1 to M7, and M8 and M9 carry only the supply. The
four slices stand in a row along the south edge, and the crossbar strip runs
above them along the north edge. The signal pins lie on M5 on the north and
south edges and on M4 on the west edge, and the east edge has none. The spans
below are those of the pin centres, in um from the die's lower left corner
(run r31).

================================ ======= ======= ======= =======================================
pins                             count   edge    layer   span
================================ ======= ======= ======= =======================================
``cl0_*``                        199     south   M5      x = 116.2 to 184.3
``cl1_*``                        199     south   M5      x = 219.9 to 288.0
``cl2_*``                        199     south   M5      x = 323.5 to 391.7
``cl3_*``                        199     south   M5      x = 427.2 to 495.4
``cp0_*``                        228     north   M5      x = 103.7 to 196.8
``cp1_*``                        228     north   M5      x = 207.4 to 300.5
``cp2_*``                        228     north   M5      x = 311.1 to 337.0
``cp3_*``                        228     north   M5      x = 414.7 to 436.5
``clk``                          1       north   M5      x = 254.5
``ahb_*``, ``rst_n``             87      west    M4      y = 176.2 to 202.6
``scan_en``                      1       west    M4      y = 184.2
``scan_in``                      216     west    M4      y = 145.1 to 202.5
``scan_out``                     216     west    M4      y = 2.1 to 106.6
``VDD``, ``VSS``                 47 each top     M9      straps over the whole core, see Power
================================ ======= ======= ======= =======================================

Each cluster's pins lie directly under the slice that serves it, and each
coprocessor port's pins above that slice. The slice pins, which the top
routes to and which you see only inside the block, are the following (run
r30, slice die 93.15 x 147.96 um).

================================================= ======= ======= ======= ========================
slice pins                                        count   edge    layer   span
================================================= ======= ======= ======= ========================
``cl_*``                                          199     south   M5      x = 12.5 to 80.7
``tl_*``                                          210     north   M5      x = 12.5 to 80.7
``clk``                                           1       north   M5      x = 46.6
scan, ``cfg_quiesce``, ``evt_*``, ``rst_n``       89      west    M4      y = 93.9 to 145.8
``VDD``, ``VSS``                                  27 each top     M6      straps across the core
================================================= ======= ======= ======= ========================

Port budgets
------------

The budgets at the top are the specification's limits and are locked. Each
counts from the mean clock arrival at the top's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, and with
a minimum delay of 0 on both. A neighbour must deliver each input within its
budget after that mean arrival, and can take each output at its budget after
it.

================================ =================== =================== ====================
top ports                        functional mode     shift mode          timed at the top
================================ =================== =================== ====================
cluster links ``clN_*``          445 ps              445 ps              in and out
coprocessor ports ``cpP_*``      610 ps              610 ps              in and out
AHB-Lite ``ahb_*``, ``rst_n``    555 ps              555 ps              in and out
``scan_in``, ``scan_out``        111 ps              5000 ps             in and out
``scan_en``                      held at 0           held at 1           case analysis
================================ =================== =================== ====================

The scan ports take only a tenth of the functional cycle, because the tester
holds them steady while ``scan_en`` is 0.

The mean arrival is taken over the top's own registers with the clock tree
propagated (``at_mean_arrival`` of the sign-off helper, which the constraints
read). Sign-off holds every port register within 5% of the period (55.6 ps)
of that mean, so that one reference serves every port.

===================================== ============ ============ ============
figure, run r31                       SS           TT           FF
===================================== ============ ============ ============
mean clock arrival, top's registers   401.0 ps     310.3 ps     260.6 ps
port registers from the mean, worst   43.7 ps      32.5 ps      26.7 ps
===================================== ============ ============ ============

At these budgets the top's worst output path has +35.5 ps of setup at SS
(``cp3_req_data[53]``) and +29.7 ps of hold at FF (``cp2_rsp_credit``) in run
r31. The slices have budgets of their own, derived from these in :doc:`spec`
and held by the slice's sign-off.

Clock
-----

The block has the one clock ``clk``, at 1111 ps in functional mode and 10 ns
in scan shift mode, and no other clock or crossing. The clock enters on the
north edge. A trunk of ``BUFx12`` repeaters takes it from the pin to six
regions of the top's own logic and to the four slices' clock pins, and each
slice has its own tree (see the clock section of :doc:`spec`). The first
repeater of region 5 (the atomic unit's order table) is a ``BUFx4``, which
the top's ECO put there to clock the region 15.7 ps later (run r31).

Insertion delay and skew were measured flat across both levels by the
project's check ``flat_timing`` on the final netlists and extracted
parasitics of both levels (run r31). Insertion counts from the clock edge at
``clk``, with the port's ``BUFx4`` driving cell and the 5% late derate, to
every flop and register file clock pin (43,663 pins).

=============================================== ==================== ====================
clock pins                                      SS                   FF
=============================================== ==================== ====================
top's own flops (14,690)                        379.3 to 461.3 ps    247.8 to 299.0 ps
top's register files                            412.0 to 414.7 ps    269.3 to 271.9 ps
slices 0 and 1, flops and register files        406.8 to 472.6 ps    272.5 to 320.8 ps
slices 2 and 3, flops and register files        396.7 to 464.9 ps    265.7 to 316.0 ps
all                                             379.3 to 472.6 ps    247.8 to 320.8 ps
skew over all pins                              93.3 ps              73.0 ps
=============================================== ==================== ====================

The limits are 595 ps of insertion at every pin and 100 ps of skew, so the
latest pin is 122 ps inside the limit at SS. The neighbours share ``clk`` and
balance their own trees to 595 ps.

Note that the port budgets count from the fabric's mean arrival, 401.0 ps at
SS (run r31), and not from that balance point. If the neighbours' link
registers are clocked at 595 ps while the fabric's pin gets the clock at the
same time as theirs, the 194 ps between the two falls on the links. Each input
then has 194 ps less than its budget, each output 194 ps more, and the hold of
each output at the neighbour is 194 ps tighter. To remove the offset, the
chip's tree delivers ``clk`` to the fabric's pin 194 ps (at SS) after the
neighbours' tree roots, so that the fabric's registers land on the balance
point. The offset at FF depends on the chip's tree and is not given here.

Reset
-----

``rst_n`` is synchronous and active low, and it is also HRESETn of the AHB-Lite
slave. Hold it low for at least three cycles, that is, three rising edges of
``clk`` must sample it low. The fabric's reset pipeline delays both edges of
the reset by up to three cycles, and after a one-cycle pulse the slices would
still drive their outputs in cycles 1 and 2.

The fabric and its neighbours form one reset domain. The link logic of the
engine clusters and the port logic of the coprocessors must be reset by the
same ``rst_n``, in the same cycles as the fabric. Edge E0 is the first edge at
which ``rst_n`` is sampled high, and cycle k follows edge E(k-1). Low below
means from the cycle after the first edge that samples ``rst_n`` low.

=================================== ================================ ===================================
ports                               while ``rst_n`` is low           after it
=================================== ================================ ===================================
``clN_req_credit``                  low                              low in cycles 1 to 3, then 8
                                                                     credits in cycles 4 to 11 unless
                                                                     ``CONTROL`` bit N holds them
``clN_rsp_valid``                   low                              low in cycles 1 to 3
``clN_rsp_group``, ``clN_rsp_data`` no reset, meaningful only with   the same
                                    valid
``clN_req_valid``, ``clN_req_data`` ignored                          taken from cycle 4 on, within the
                                                                     credits returned
``clN_rsp_credit``                  ignored                          counted from cycle 4 on
``cpP_req_valid``                   low                              low in cycles 1 to 3
``cpP_req_tag``, ``cpP_req_data``   no reset, meaningful only with   the same
                                    valid
``cpP_rsp_credit``                  low                              low in cycles 1 to 3, then 8
                                                                     credits in cycles 4 to 11
``cpP_rsp_*``, ``cpP_req_credit``   ignored                          counted or taken from cycle 4 on
``ahb_hreadyout``, ``ahb_hresp``    high and low (OKAY)              answer a transfer whose address
                                                                     phase is in cycle 1 or later
``ahb_hrdata``                      0 while the bus is IDLE, except  0 outside the data phase of a
                                    in the first cycle of a reset,   read
                                    which can show the data of a
                                    read whose address phase was in
                                    the cycle in which ``rst_n``
                                    fell
``scan_out``                        flop outputs, no reset           the same
=================================== ================================ ===================================

A reset drops every transfer in flight on both sides of every link, so a
coprocessor must also drop the requests that it holds. Every neighbour must
return its first credit in cycle 4 or later. A credit returned earlier reaches
a counter that is still in reset and is lost, and the link then runs short of
one credit until the next reset. After a reset every entry is free, every
buffer is empty and every register of the slave holds its reset value.

The chains were checked with ``rst_n`` held high while they shift. A shift
with ``rst_n`` low was not simulated.

Credits after reset
-------------------

============================== ====================== ==================================
link                           receiver               credits after reset
============================== ====================== ==================================
cluster request                fabric, each cluster   8, in cycles 4 to 11 unless ``CONTROL`` holds them
coprocessor response           fabric, each port      8, in cycles 4 to 11
cluster response               engine cluster         its buffer depth, 1 to 31
coprocessor request            coprocessor            its buffer depth, 1 to 31
============================== ====================== ==================================

The fabric's credit counters hold at most 31, so a neighbour's buffer must not
be deeper. A coprocessor may answer its requests in any order, but it must
answer each one exactly once and return its tag. A response whose tag names an
entry that is not in flight is dropped and sets a bit of ``ERROR``.

Quiesce and port map changes
----------------------------

``PORT_MAP`` may change only while every slice is quiesced and idle. To change
it:

#. Write 0xF to ``CONTROL``. Each slice stops returning request credits to its
   cluster and keeps the credits that it owes.
#. Read ``STATUS`` until it reads 0x1F. Every slice is then empty, and so is the
   atomic unit.
#. Write the new ``PORT_MAP``.
#. Write 0 to ``CONTROL``. Each slice returns the credits that it owes, one per
   cycle.

Note that the fabric cannot take back credits that a cluster already holds. A
cluster can still send up to eight requests after step 1, even after
``STATUS`` has read 0x1F, and each such request takes the map that holds when
it leaves its slice. Order is not at risk, because key order holds whatever
port each request takes. If every request must see either the old map or the
new one by a known point, hold the engines' requests as well.

Scan
----

Every flop of both levels is a scan flop on one of 216 chains, all brought out
on the top's west edge. ``scan_en`` selects shift mode. It must be 1 while you
shift and 0 whenever ``clk`` runs at the functional period. In shift mode
every clock gate is open and ``clk`` runs at 100 MHz (10 ns).

================ ============================== ======== ===================== =========
scan bits        chains                         count    flops per chain       run
================ ============================== ======== ===================== =========
40N to 40N+39    slice behind cluster N         40       180 or 181            r30
160 to 215       the top's own flops            56       262 or 263            r31
================ ============================== ======== ===================== =========

The slices' chains run from the top's ports straight to the slices, with one
buffer at each port. At the top, chain i below 160 is chain i mod 40 of slice
i / 40. In shift mode the scan ports have 5000 ps of the 10 ns cycle outside
the block, and flat timing across both levels met setup with 4,065 ps to spare
and hold with 5.7 ps (run r31). The project's scan check shifted random data
through all 216 chains of the final netlists (run r31).

Chains are stitched by location after global placement. The flops of a level
are sorted along a serpentine of horizontal bands, one band for every two
chains, and cut into chains whose lengths differ by one flop at most. The
flow writes the order of every chain to ``build/LEVEL/scan_chains.txt``, one
line for each chain: the port index, then the flops from ``scan_in`` to
``scan_out``.

The scan flop of ASAP7, ``SDFH``, has only an inverting output, and each flop
passes its inverted state to the next. A bit that is shifted through k flops
therefore comes out inverted when k is odd, and every flop of a chain holds the
inverse of what its predecessor held. The pattern generator must take the
inversion from the chain order.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V, which is always on. The
power of the workload run (3.6 requests/ns over the four links) at TT was as
follows. The register files' power comes from their Liberty views alone, which
are typical-only models, so every figure here is an estimate.

================================ ================= =================== ==============
level                            cells             register files      total
================================ ================= =================== ==============
slice, each copy (run r30)       11.2 mW           34.0 mW             45.2 mW
top's own logic (run r31)        25.2 mW           22.4 mW             47.7 mW
block, with four slices (r31)                                          228.5 mW
================================ ================= =================== ==============

Static IR drop is limited to 3% on each rail. The limit is shared out between
the levels, because their drops add: 1% from the slice's M6 pins to its
cells, and 2% from the top's M9 pins to the top's cells and the slices' pins.
Sign-off measures each level with ideal supplies on its own pins, the slices
at the top with the current of their own run.

=========== ============== ============== ========== ===============================
level       ``VDD``        ``VSS``        limit      run
=========== ============== ============== ========== ===============================
slice       0.39%          0.44%          1%         r30
top         1.06%          1.03%          2%         r31, highest at slice 2
                                                     (``VDD``) and slice 1 (``VSS``)
sum         1.45%          1.47%          3%
=========== ============== ============== ========== ===============================

The sum adds each level's worst point and so is an upper bound. Each level is
inside its own share, and the sum leaves 1.53% on ``VSS`` for the chip's grid
from the bumps down to the block's M9 pins, which no analysis of the block
includes.

The grid at the block's boundary (runs r30 and r31):

======================== ============================================================================
level                    supply pins
======================== ============================================================================
top, for the chip        M9 straps, 1.6 um wide at a pitch of 10.8 um per net, ``VDD`` and ``VSS``
                         3.2 um apart, 47 of each, running north to south over the whole core
top, inside              M8 straps of the same width and pitch running east to west, M7 straps
                         0.544 um wide at a pitch of 5.4 um that also cross the slices, and M5 and
                         M6 straps at 5.4 um beside the slices
slice, for the top       M6 straps, 0.288 um wide at a pitch of 5.4 um per net, 27 of each, running
                         east to west across the core, which the top's M7 straps join
======================== ============================================================================

Views
-----

The build holds, for each level, the GDS (``final.gds``, the top with the
slices merged), the DEF, the netlist, the SDC of functional mode and the
extracted SPEF (``final.*``), and the order of the scan chains. The SDC of
shift mode is ``constraints/LEVEL/shift.sdc``. The slice's LEF and Liberty
views at SS, TT and FF serve the top's own flow. No LEF or Liberty view of the
top is written yet, and no make target gathers the hand-off.

The register files have a typical Liberty view only. Every timing figure that
rests on them is an estimate, and sign-off derates them by 10%.

Slice timing model
------------------

The top is timed with each slice as one Liberty cell, ``crf_slice``, from
``crf_slice_slow.lib``, ``crf_slice_typical.lib`` and ``crf_slice_fast.lib``
(SS, TT and FF). These three files are the slice timing model. ``make
slice-views`` writes them to ``build/crf_top/views``, where the top's flow
reads them, and ``make views`` hands the same files off in
``build/views/crf_slice`` with the slice's other views.

The model is written by ``flow/scripts/abstract.tcl`` with OpenSTA's
``write_timing_model`` from ``final.odb`` of the slice, timed on its extracted
wires (``final.spef``) and its propagated clock tree. Each corner is written in
a session that loads that corner alone, because with several corners loaded
every view gets the clock to output of the slow corner. The session reads the
functional constraints of the slice without the driving cell on ``clk``, which
would otherwise be counted into every arc. The other inputs keep the ``BUFx4``
of the constraints. OpenSTA sets the port budgets, the output loads and the
derates of the constraints aside while it writes the model, so no figure of
the model carries on-chip variation.

================================ ================================ ==============================================
arc                              Liberty                          form
================================ ================================ ==============================================
input setup and hold             ``setup_rising`` and             one value for a rising and one for a falling
                                 ``hold_rising`` to ``clk``       input, found with the ``BUFx4`` edge at the pin
clock to output                  ``rising_edge`` from ``clk``     delay and output slew against the load, 2.88
                                                                  to 184 fF, one table for setup and hold
clock pin insertion              ``min_clock_tree_path`` and      early and late insertion from ``clk`` to the
                                 ``max_clock_tree_path``          registers, which the top's tree balances
pin capacitance                  ``capacitance``                  the net inside the slice with its loads
================================ ================================ ==============================================

The model leaves out the following, so you must treat the top's own timing of
paths across a slice edge as an estimate:

* Every path inside the slice. Sign-off of the slice times them.
* The effect of the slew at a slice input. Setup and hold are single values,
  while a slow edge at the pin can take far longer through the slice's first
  cell. Many inputs drive a hold delay cell (``HB1xp67`` to ``HB4xp67``)
  first, whose delay grows steeply with the input slew.
* Slew and capacitance limits at the slice pins. The model has no
  ``max_transition`` and no ``max_capacitance``, so the top's checks do not
  see a slow edge at a slice input.
* On-chip variation inside the slice. The top's derate applies to the
  model's clock to output arcs but not to its setup and hold values.
* The corners of the register files. The kit has a typical Liberty view of
  ``fakeregfile_128x64`` only, which every corner of the model reads, so every
  figure of the model that rests on a register file is an estimate.

The model also lists ``VDD`` and ``VSS`` as inputs without arcs, which the
slice's netlist does not have. Leave them unconnected.

Distance from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-distance`` times the top twice at SS and at FF, once with the
slices as the model and once flat with the slice netlist, each on both levels'
extracted SPEF and the top's functional constraints, as the flat timing check
does. For every pin of the four slices it takes the worst slack of the paths
through the pin. The figures below are the model's slack minus the flat
slack, so a positive figure is slack that the model shows and flat timing does
not. The model is read from ``build/crf_top/views``, or from the folder that
``SLICE_MODEL_DIR`` names.

The tables are written by ``checks/model_distance.py``. They were measured on
the slice of run r30 and the top of run r31, with the model that
``abstract.tcl`` writes from ``final.odb`` of the r30 slice, which is the model
that the top of r30 and r31 was built with.

========================= ========= ===== ========= ========= ========= =========
ports                     direction pins  SS setup  SS setup  FF hold   FF hold
                                          median    worst     median    worst
========================= ========= ===== ========= ========= ========= =========
cluster link              input       520     +22.0     +27.0      +3.5      +8.2
reset and configuration   input         8     +44.5     +67.0      +0.1     +11.6
scan                      input       160     +52.7    +116.6     -19.0      -7.9
top link                  input       296     +26.9    +137.3      +3.3     +25.8
cluster link              output      276      -7.2      -6.3     +17.8     +18.8
events                    output       24      +5.0     +30.5      +2.6      +4.0
scan                      output      160      -5.4      -3.2     +16.3     +20.0
top link                  output      544      +4.1     +12.9      +6.3      +9.1
========================= ========= ===== ========= ========= ========= =========

The sample below gives the slack through single pins (ps) and the slew that
the top delivers to the pin at SS.

========================== ========= ======== ======== ======== ======== ======== ======== ========
pin                        direction SS model SS flat  SS diff. FF model FF flat  FF diff. SS slew
========================== ========= ======== ======== ======== ======== ======== ======== ========
u_slice0/cl_req_valid      input        238.1    224.7    +13.3     15.6     10.8     +4.8     32.1
u_slice0/cl_req_data[0]    input        280.7    261.5    +19.2     47.8     42.0     +5.8     24.0
u_slice0/cl_rsp_credit     input        379.2    357.2    +22.0     34.9     34.0     +0.9     13.5
u_slice0/tl_rsp_valid      input        683.7    661.6    +22.2    105.4    104.1     +1.3     69.0
u_slice0/tl_rsp_data[41]   input        654.8    577.9    +76.9    114.1    129.4    -15.3    206.8
u_slice0/tl_req_credit     input        710.8    678.0    +32.9     91.7    101.1     -9.5    194.4
u_slice0/rst_n             input        843.3    843.3     -0.0     39.5     27.9    +11.6     73.4
u_slice2/cfg_quiesce       input        425.7    381.1    +44.6    178.3    178.7     -0.4     83.3
u_slice0/scan_in[0]        input        752.6    711.6    +41.1     46.6     61.0    -14.4    103.5
u_slice3/scan_in[9]        input        447.3    381.3    +65.9    234.4    252.7    -18.3    251.4
u_slice0/cl_rsp_valid      output       267.7    274.7     -7.0    158.9    142.3    +16.5     16.1
u_slice0/cl_rsp_data[0]    output       467.5    474.5     -7.0     89.3     71.6    +17.7     13.4
u_slice0/tl_req_valid      output        54.0     49.8     +4.2     93.8     91.2     +2.6     42.9
u_slice0/tl_req_data[0]    output       720.9    716.9     +3.9     98.9     91.7     +7.1     62.3
u_slice2/evt_retire        output       633.1    616.4    +16.6    143.8    155.0    -11.2     88.6
u_slice0/scan_out[0]       output       627.2    633.2     -6.0    180.7    161.5    +19.2     50.9
========================== ========= ======== ======== ======== ======== ======== ======== ========

============ ============ ============ ============ ============
insertion    model early  flat early   model late   flat late
============ ============ ============ ============ ============
SS (ps)      125.8        122.1        191.4        204.1
FF (ps)      85.7         82.7         133.7        141.9
============ ============ ============ ============ ============

The last table gives the insertion delay from the slice clock pin to its
registers, flat the extremes over the four slices.

Where the top drives a slice input about as fast as the ``BUFx4`` of the
slice constraints (the cluster link, 13 to 32 ps at the pin), the model is
optimistic by up to 27 ps at setup and 8 ps at hold. The model carries no
derate, and the top's derate does not reach its setup and hold values, so at
these pins it misses about 5% of the delay and insertion inside the slice.
The same derate makes most of the 12.7 ps by which the model's late insertion
falls short of flat at SS. With slower edges the error grows, to 137 ps on a
top link input and 117 ps at a scan input, and the sampled pins of those
ports see up to 251 ps of slew. At the scan inputs the model is pessimistic at hold, by 8 to
19 ps. At the outputs the model is pessimistic by 3 to 7 ps for setup on the
cluster link and scan and optimistic by up to 31 ps elsewhere, and it is
optimistic by up to 20 ps for hold.

On the layouts of runs r22 and r23, before the top buffered its nets over
200 um, the same measurement gave up to 443 ps at ``scan_in[9]`` of
``u_slice3``, which the top drove with 1.4 ns of slew.

What you must time flat
~~~~~~~~~~~~~~~~~~~~~~~

Use the model to place, build the clock tree and repair the top, and for its
early checks. Sign off the paths across a slice edge only flat, with both
levels' extraction, as ``make check-top-flat-timing`` does. In particular,
time these flat:

* setup at SS into every slice input, above all those that the top drives
  with slow edges, such as the scan inputs, some top link inputs, ``rst_n``
  and ``cfg_quiesce``,
* hold at FF into every slice input and from every slice output,
* the slew at every slice input, which no check of the top sees through the
  model. Note that the flat timing check does not report slew either.

Run r23 found the worst such path. ``scan_in[129]`` on the top's west edge
reaches ``u_slice3/scan_in[9]`` over one 82 fF net from a ``BUFx5``, with
1.4 ns at the pin at SS. Inside the slice the pin drives the input hold cell
``hold8154`` (``HB4xp67``), which with that slew takes 967 ps. The timing of
the top on its slice views gives the path 141.6 ps of setup slack, and flat
timing -302.7 ps.

Known limits and open items
---------------------------

Both levels pass their sign-off runs, from one ``make signoff`` on a clean
checkout of commit f934e2a (run r31): the slice of run r30 and the top of run
r30 with the clock and slew ECO of run r31. The block is still not signed off,
because the project's own correlation check fails at both levels. These items
are open, each in ``signoff/pending`` with its figure where a check fails:

* Correlation of long nets. The estimate of wire capacitance before detailed
  routing is within 20% of extraction for 86.0% (slice) and 78.1% (top) of the nets over
  20 um, against 90%. Most misses are coupling that follows how crowded a
  net's wires are, which no per-layer table holds, and three different
  attempts (run r25) held at most 86.9% in the slice and 83.6% at the top. The
  total and the endpoint result of the same check pass.
* The crossbar allocator bounds a port request's wait to four grants to other
  sources (run r29), except for an input stage that sends to two ports at
  once, whose request at one port can still be passed while it sends to the
  other. The interface's rule 5 does not say whether the stage's own sends
  count.
* Over 300 seeds of the random test, the latency check fails on 6 seeds (2
  without the allocator change of r29). Run r31 traced them. A request that
  loses its n + 7 cycle to an atomic of its own cluster is then passed by the
  input stage's later requests for other ports, and the bench's n + 8
  expectation rests on no rule of the interface. In 2 of the seeds the lost
  cycle is an atomic pick that another stage wins, which breaks the n + 7 rule
  itself. The bench's own seeds pass.
* The top's clock ECO slows a subtree that starts before 378 ps at SS, a floor
  that rests on the slices' latest flop of run r30 (472.8 ps in flat timing).
  A slice with a later tree needs a higher floor.
* The port budgets count from the fabric's mean clock arrival, 194 ps before
  the neighbours' balance point at SS (see Clock).
* The register files' timing and power are estimates from typical-only
  models.

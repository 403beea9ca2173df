Integration notes
=================

Cabourg-CRF is integrated as one hardened block, ``crf_top``, which holds the
four hardened slices. It sits between the four engine clusters and the four
lookup coprocessors of one processing complex, on the fabric clock ``clk``,
with an AHB-Lite register slave for software. The ports, link protocol,
ordering rules and registers are specified in :doc:`interface`. These notes
give what the chip must provide around the block and what it can rely on.

Clock and reset
---------------

The block has the one clock ``clk``, at 1111 ps in functional mode and 10 ns in
scan shift mode, and no other clock or crossing. ``rst_n`` is synchronous and
active low, and it is also HRESETn of the AHB-Lite slave.

Hold ``rst_n`` low for at least three cycles. The fabric's reset pipeline
delays both edges of the reset by up to three cycles, and after a one-cycle
pulse the slices would still drive their outputs in cycles 1 and 2.

The fabric and its neighbours form one reset domain. The link logic of the
engine clusters and the port logic of the coprocessors must be reset by the
same ``rst_n``, in the same cycles as the fabric. A reset drops every transfer
in flight on both sides of every link, so a coprocessor must also drop the
requests that it holds. Edge E0 is the first edge at which ``rst_n`` is sampled
high, and cycle k follows edge E(k-1).

=================================== =====================================================
cycles                              what the fabric does
=================================== =====================================================
while ``rst_n`` is low              no valid and no credit on any link output, from the
                                    first cycle after ``rst_n`` is sampled low
cycle 1                             the register slave answers AHB-Lite transfers
cycles 1 to 3                       still no valid and no credit on any link
cycle 4 on                          each fabric receiver returns its buffer depth as
                                    credits, one per cycle, and every credit counter of
                                    the fabric counts
=================================== =====================================================

Every neighbour must return its first credit in cycle 4 or later. A credit
returned earlier reaches a counter that is still in reset and is lost, and the
link then runs short of one credit until the next reset.

Credits after reset
-------------------

============================== ====================== ==================================
link                           receiver               credits after reset
============================== ====================== ==================================
cluster request                fabric, each cluster   8, in cycles 4 to 11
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

Port budgets
------------

The budgets at the top are the specification's limits and are locked. Each
counts from the mean clock arrival at the top's registers, with a ``BUFx4``
driving every input and 5 fF on every output. A neighbour must deliver each
input within its budget after the clock edge, and can take each output at its
budget after the edge.

================================ =================== ===================
top ports                        functional mode     shift mode
================================ =================== ===================
cluster links ``clN_*``          445 ps              445 ps
coprocessor ports ``cpP_*``      610 ps              610 ps
AHB-Lite ``ahb_*``, ``rst_n``    555 ps              555 ps
``scan_in``, ``scan_out``        111 ps              5000 ps
================================ =================== ===================

The scan ports take only a tenth of the functional cycle, because the tester
holds them steady while ``scan_en`` is 0.

Each slice is built to budgets of its own, which are derived from those of the
top and are not locked. Its cluster ports get 490 ps, the top's 445 ps plus
45 ps for the top's port buffer and the short wire from the pin up to the slice
edge. Every other slice port faces a register of the top and gets 555 ps, half
of the cycle. The slice's scan ports get 5000 ps in shift mode.

Clock insertion
---------------

The neighbours share ``clk`` and balance their own trees to it, so the
insertion delay of the fabric is limited to 595 ps at every flop and macro clock
pin, with skew within 100 ps across both levels. The fabric budgets 550 ps.

============================================= ======
insertion budget                              ps
============================================= ======
top, ``clk`` port to the slice clock pin      280
slice, clock pin to flops and macros          220
5% late derate                                25
driving cell of the ``clk`` port              25
total                                         550
limit                                         595
============================================= ======

No clock tree has been built yet, so no insertion delay has been measured.
Until the slice has its own tree, the timing views written from its placed
database charge its 220 ps as clock latency.

Scan
----

``scan_en`` selects shift mode and must be 0 whenever ``clk`` runs at the
functional period. In shift mode every clock gate is open, and ``clk`` runs at
100 MHz. Every chain of both levels is brought out on the top's west edge.

================ ============================== ======== ==========================
scan bits        chains                         count    flops per chain (trial)
================ ============================== ======== ==========================
40N to 40N+39    slice behind cluster N         40       178 at most
160 to 215       the top's own flops            56       255 at most
================ ============================== ======== ==========================

The scan flop of ASAP7, ``SDFH``, has only an inverting output, and each flop
passes its inverted state to the next. A bit that is shifted through k flops
therefore comes out inverted when k is odd, and every flop of a chain holds the
inverse of what its predecessor held. The pattern generator must take the
inversion from the chain order. The flow writes that order, from ``scan_in``
to ``scan_out``, for every chain of each level.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, which is always on. Its mesh
runs on M8 and M9 (1.6 um straps at a pitch of 21.6 um) and ends in block pins
on M9, which the chip's grid joins. Signals of the block use M1 to M7 only.

Static IR drop is limited to 3% on each rail, counted from the bumps to any
cell, and the limit is shared out between the levels because their drops add.

=========== ========== ============================================================
level       IR drop    counted
=========== ========== ============================================================
slice       1%         from the M6 straps of the slice to its cells
top         2%         from the bumps to the cells of the top and the slice straps
=========== ========== ============================================================

The top's share starts at the bumps, so the bump pattern over the block must be
agreed before the top's IR-drop analysis is run. That analysis has not been run
yet. It takes each 128x64 register file at 3.5 mW and each 64x64 at 2.5 mW,
63.5 mW for the 19 macros, and the cells' power from the activity of the
workload run.

Views
-----

No view has been handed off yet, and the block is not signed off. The flow
ends at detailed placement (see :doc:`flow`). The hand-off will hold the
block's GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF,
the SDC of each mode, and the order of the scan chains. The slice views that
exist in the build are provisional and serve only the top's own flow.

The register files have a typical Liberty view only. Every timing figure that
rests on them is an estimate, and sign-off derates them by 10%.

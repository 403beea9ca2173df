Cabourg-CRF specification
=========================

Cabourg-CRF is the request-ordering fabric of one processing complex in the
router network processor. The chip has two complexes, each with four engine
clusters and four lookup coprocessors, and one fabric serves each complex.
An engine sends a 128-bit request that carries a 48-bit flow key and gets back
a 64-bit response. The fabric makes sure that requests of one cluster with the
same key reach the coprocessors one at a time and in arrival order, that no
two atomic updates to one address are at the coprocessors at once, and that
responses retire in order within each thread group. Each cluster link accepts
one request and retires one response per cycle, which at 900 MHz is 3.6 G
requests/s for the complex.

The fabric is built in ASAP7 as two levels. The slice partition ``crf_slice``
is hardened once and placed four times, one copy for each cluster. The top
``crf_top`` holds the four slices, the 4x4 request and response crossbar to the
coprocessor ports, the address-order unit for atomics and the AHB-Lite register
slave.

What you see at the pins is specified in :doc:`interface`: the ports of both
levels, the link protocol and credits, the request and tag formats, the key
and address hash, the ordering rules, the latency at the pins and the register
map. This specification does not repeat them. Every link is a valid bus with
credit return, after the credit-based flow control of the thesis on
radiation-hardened gigabit Ethernet switching (chapter 3, credit-based flow
control).

Clock, reset and modes
----------------------

There is one clock, ``clk``, and the SDC names it ``clk`` in every mode. No
signal crosses between clocks.

======= ==================== ================ =====================================
mode    ``clk`` period       held             use
======= ==================== ================ =====================================
func    1111 ps (900 MHz)    ``scan_en`` = 0  normal operation, signed off at SS and FF
shift   10 ns (100 MHz)      ``scan_en`` = 1  scan shift
======= ==================== ================ =====================================

Reset is ``rst_n``, active low and synchronous, and it is also HRESETn of the
AHB-Lite interface. The register slave ``crf_regs`` takes it straight from the
port. The rest of the fabric gets it through the reset pipeline ``crf_reset``,
with the same number of register stages to each register, and all of it
leaves reset at the same edge. Edge E0 is the first edge at which ``rst_n`` is
sampled high.

===================== =========================================== ================
logic                 reset path                                  leaves reset at
===================== =========================================== ================
``crf_regs``          ``rst_n`` port                              E0
top fabric logic      three stages in ``crf_reset``               E3
slice                 two stages in ``crf_reset``, one in slice   E3
===================== =========================================== ================

All fabric logic outside ``crf_regs`` therefore makes its first state change
at E3, and its outputs can change from cycle 4 on. Because credit outputs are
registers, the first credit pulse of each fabric receiver is visible in
cycle 4 exactly. The engine clusters and the coprocessors are reset by the same
``rst_n`` in the same cycles and return their first credits in cycle 4 or
later. Because there is only one clock domain, a reset always resets the whole
fabric together with its neighbours' link logic. What remains after a reset in
mid-traffic is given in :doc:`interface`.

Only control state is reset: valid bits, pointers, counters, credit counters
and state machines. Data registers and memory contents have no reset, and the
design reads them only after they have been written.

Slice
-----

A slice serves one cluster. It hashes each request's key into a key-order
table, parks a request whose key is already in flight behind the last request
with that key, issues ready requests to the top, releases the next request of
a chain when a response returns, and retires responses in order within each of
the eight thread groups.

====================== ===========================================================
unit                   job
====================== ===========================================================
``crf_link_rx``        request capture at the pins, 8-entry input buffer with
                       bypass, request credits to the cluster
``crf_crc32``          CRC-32 of the 48-bit key in one cycle
``crf_order_table``    two-way key-order table of 128 sets in one 128x64 macro,
                       live bits in flops, overflow table in flops
``crf_entry_pool``     free entry list and per-entry state in flops: set, way,
                       group, slot, next pointer and next-valid
``crf_ready_queue``    two ready queues (new requests, released dependents) and
                       the wait lists of the groups
``crf_issue``          request store (two 128x64 macros), top-link output
                       register and its credits
``crf_rob``            eight reorder buffers of 16 slots, data in one 128x64
                       macro, retirement to the cluster
====================== ===========================================================

The sizing parameter ``ENTRIES`` is the number of in-flight entries. It is
planned at 128, and any value from 96 to 128 is allowed once the trial
synthesis has been run. An entry is held from S1 until R2 has processed its
response. Its index is also the request store row and the slice entry of the
coprocessor tag.

The key hash is the CRC-32 of the Ethernet frame check sequence (thesis on an
Ethernet MAC IP soft core for SoC, section 2.2, the frame check sequence).
Bits 6:0 select the set and bits 31:7 are the tag. Two keys
with the same CRC are treated as one key, which can only add ordering.

Request pipeline
~~~~~~~~~~~~~~~~

The request path has five register stages. A request that finds its key free,
in a slice whose queues are empty, leaves the slice five cycles after it
arrived. Cycle n is the cycle in which ``cl_req_valid`` is high at the slice
pins, and edge n is the clock edge at its end.

======== ======= ==========================================================================
cycle    stage   work
======== ======= ==========================================================================
n        S0      captured at edge n in the register at the pins, or written into the input
                 buffer when S1 is stalled
n+1      S1      CRC-32, key-table read address, compare of the hash with the overflow
                 table and with the request in S2, free entry taken
n+2      S2      key-table data, both tag compares with the live bits, write-in-flight
                 bypass, decision; key-table or overflow write, store row write, next
                 pointer write; reorder slot of the group taken; ready-queue push
n+3      S3      head of the ready queue drives the store read address, which the macro
                 takes at edge n+3
n+4      S4      store data into the output register
n+5      link    ``tl_req_valid`` high
======== ======= ==========================================================================

In S2 a hit in a way or in the overflow table appends the request to its key's
chain. The old tail's next pointer is written, the request becomes the new
tail, and the request is parked. A miss with a free way allocates that way and
makes the request ready. A miss with both ways live allocates an overflow
entry instead. Only a miss that finds both ways and the overflow table full
stalls S1 and S2, and they then read the same set again every cycle until a
way or an overflow entry frees. S1 also stalls when no entry is free. While S1
is stalled, new requests wait in the input buffer, and the cluster stops once
its eight credits are used.

Key-order table and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 64-bit row of the key table holds the two ways of one set, each a 32-bit
entry of a 25-bit tag and a 7-bit chain tail. S2 writes one way at a time with
the write mask. The live bit of each way is kept in flops, and a way whose live
bit is clear is ignored, which makes the random contents of an unwritten row
harmless. The overflow table is in flops and holds ``ENTRIES``/2 - 16 entries,
32 at ``ENTRIES`` = 96 and 48 at 128. Each entry holds the full 32-bit hash, the
chain tail and a valid bit. An overflowed key keeps its overflow entry until its
chain ends, even if a way of its set frees in the meantime.

**Stall rate.** Take N live keys spread evenly over the 128 sets. The number of
other live keys in a new key's set is then close to Poisson with mean
x = N/128. The new key finds both ways live with probability
``p = 1 - exp(-x) (1 + x)``, and the expected number of keys beyond two in all
sets is ``128 (x - 2 + exp(-x) (2 + x))``. The probability that the table is
full follows from counting N keys over 128 sets exactly, and a request stalls
when it finds both ways live while the table is full.

============================== ================ ================
N live keys (= ``ENTRIES``)    96               128
============================== ================ ================
x                              0.75             1.0
p, new key finds both ways     0.173            0.264
expected overflowed keys       6.3              13.3
overflow entries               32               48
P(table full)                  1.0e-16          5.5e-20
stalls per request             1.5e-17          1.1e-20
============================== ================ ================

This static count is optimistic, because an overflowed key holds its overflow
entry for its whole life and not only while its set is crowded. By Little's law
the table holds on average the rate of overflowing keys times their life. A
cycle-by-cycle count of the worst case of the workload over 10^10 requests (one
new key every cycle, all keys distinct, each held for exactly ``ENTRIES``
cycles) gives the following figures. The counts found 30 and 42 stalls, and the
stall rates are good to about 20%.

============================== ================ ================
``ENTRIES``                    96               128
============================== ================ ================
new keys that overflow         13.6%            19.7%
mean overflow occupancy        13.0             25.3
stalls per request             3e-9             4e-9
cycles lost per stall          2.7              2.8
============================== ================ ================

At full rate a slice therefore stalls a few times per second and loses about
1e-8 of its throughput. Without the overflow table 17% to 26% of new keys
would stall, which is why the table exists. A repeated key lowers N, so
workloads with repeats stall less.

Entries and the latency limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full rate lasts only as long as the entries last. Take a request on the
cluster link in cycle n and its coprocessor response in cycle m (see the
pipeline tables). Its entry is taken in S1 in cycle n+1 and freed in R2 in
cycle m+4, and it is held for the following cycles:

============================================= ==========
part of the entry life                        cycles
============================================= ==========
slice request path, S1 to S4                  4
top request path                              2
coprocessor latency L at the pins             L
top response path                             2
slice response path, R0 to R2                 3
total                                         L + 11
============================================= ==========

L is counted from the cycle in which ``cpP_req_valid`` is high to the cycle in
which ``cpP_rsp_valid`` returns the response. Any cycle that a request waits at
the crossbar for its port, or a response for its slice, adds to the life. At
one request per cycle a slice holds L + 11 entries, and full rate holds for
``L <= ENTRIES - 11``. Beyond that a slice runs at ``ENTRIES / (L + 11)`` of
full rate, for example 96/106 = 0.91 at ``ENTRIES`` = 96 and L = 95.

=================== ========================================
``ENTRIES``         largest L at full rate, without queueing
=================== ========================================
96                  85 cycles
128                 117 cycles
=================== ========================================

The chosen ``ENTRIES``, and so the stated latency, comes from the trial
synthesis.

At ``ENTRIES`` = 128 the reorder slots bind at the same point. A slot is taken
in S2 (cycle n+2) and is free again once retirement has read it (cycle m+5 at
the earliest), which is also L + 11 cycles. With the eight groups used evenly
each group needs (L + 11)/8 of its 16 slots, and the slots allow L up to 117, as
128 entries do. A group that gets more than its share fills its slots first and
holds back only its own requests.

Ready queues and issue
~~~~~~~~~~~~~~~~~~~~~~

A new request that is ready in S2 goes into the first ready queue. Released
dependents from R2, and requests that have just received a late reorder slot,
go into the second. In S3 the head of the first queue drives the store read
address, and the second queue is served only in a cycle in which the first is
empty. A request pushed into an empty queue in S2 is its head in the next
cycle. An entry is on at most one queue or wait list at a time, and the queues
are built to hold all entries, which means that they cannot fill.

The first queue has priority so that the five-cycle bound holds for every
request that finds its key free while the top link has credit. The priority
cannot reorder a key, because a dependent never shares its key with a request
in the first queue.

The slice sends an atomic (opcode bit 7 set) only with an atomic credit and
any other request only with a request credit. The issue stage stalls while the
request at the head of the queue has no credit of its kind.

**Wait of a released dependent.** A dependent at the head of the second queue
waits only while a new ready request reaches S3 in every cycle. Its wait ends
at the first cycle without one: the cluster sends nothing, a new request parks
on its key or waits for a reorder slot, or S1 stalls. Each new request that
passes the dependent takes an entry, and the dependent holds one. When the
entry life is ``ENTRIES`` cycles or more, as at the latency limit, no entry
taken during the wait comes back within ``ENTRIES`` cycles. At most
``ENTRIES`` - 1 new requests can then pass, and the dependent issues within
``ENTRIES`` cycles in which the top link has credit. With a shorter entry life
the entries come back during the wait and this bound does not apply. The group
then bounds the wait instead. At most 15 later requests of the dependent's
group can take slots, because none of them can retire before it. The next
request of that group waits for a slot and leaves a free cycle. With entries to
spare, a cluster that sends new keys in the other seven groups every cycle can
hold a dependent back for as long as it keeps doing so. The dependents in the
second queue are served in order.

Response pipeline and reorder buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle m is the cycle in which the coprocessor response is valid at the top's
pins. The response path never stalls, and the slice takes a response from the
top in every cycle without credit.

========= ============ =====================================================================
cycle     stage        work
========= ============ =====================================================================
m         top          captured by ``crf_rsp_in`` at edge m
m+1       top          response allocator, output register toward the slice
m+2       R0           ``tl_rsp_valid`` high, captured at the slice pins
m+3       R1           set, way, group and slot of the entry read
m+4       R2           reorder data written, slot marked done, entry freed; next pointer and
                       next-valid read in this cycle; successor pushed into the second queue,
                       or else the live bit or the overflow entry cleared
m+5       retirement   reorder data read address, at the earliest
m+6       retirement   data from the macro into the ``cl_rsp`` output register
m+7       link         ``cl_rsp_valid`` high, at the earliest
========= ============ =====================================================================

Retirement picks one group per cycle, round robin among the groups whose head
slot is done, and sends the response with its group number once the cluster has
given a response credit. The reorder data macro has one row per slot (8 groups
of 16). A response whose entry is not in flight is dropped and reported on
``evt_rsp_error``.

Hazards
~~~~~~~

The following cases arise in the slice, and each is resolved by the stall or
bypass given. There are no others, and the pipeline model holds exactly these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - resolution
   * - Request B in S1 reads the set that request A in S2 writes at the same
       edge.
     - The macro returns scrambled data for the whole row. B's S2 takes the row
       from the write-in-flight bypass, which holds A's written way and A's
       copy of the other way.
   * - A in S2 allocates or appends to an overflow entry while B in S1
       compares against the overflow table.
     - S1 compares B's hash with A as well, and the result is registered into
       S2 with the table compare.
   * - S2 appends a request to an entry whose response is in R1.
     - R2 reads the next pointer and next-valid in the cycle in which it acts,
       never in R1.
   * - S2 hits a chain whose tail is the entry that R2 frees in the same
       cycle.
     - S2 wins. The new request is made ready at once and becomes the tail, S2
       writes no next pointer into the freed entry, and R2 leaves the live bit
       or overflow entry set.
   * - A miss finds both ways live and the overflow table full.
     - S1 and S2 stall and read the set again every cycle until room frees.
   * - A request's group has no free reorder slot.
     - The request keeps its entry and store row and waits on its group's
       list. The pipeline does not stall.
   * - S2 writes a store row while S3 reads one.
     - No bypass is needed. S2 writes the row of an entry that is on no queue,
       and S3 reads only rows of queued entries.
   * - R2 writes a reorder row while retirement reads one.
     - No bypass is needed. Retirement reads only slots that are already done,
       at the earliest one cycle after R2 wrote them.

Top
---

Crossbar and allocators
~~~~~~~~~~~~~~~~~~~~~~~

The request side is an input-buffered 4x4 crossbar. Each slice has an input
stage ``crf_xbar_in`` with an 8-entry request buffer organised as queues by
port, which keeps a busy port from blocking the requests behind it, and a
separate 2-entry queue for atomics with separate credits. The input stage
returns 8 request credits and 2 atomic credits after reset, takes the port from
``PORT_MAP`` and forms the coprocessor tag.

The allocator ``crf_xbar_alloc`` makes one match per cycle between five
sources (the four input stages and the atomic unit) and five destinations (the
four ports and the atomic unit), round robin, from counts that it keeps itself.
Each port has an output stage ``crf_xbar_out`` with a five-input data
multiplexer, the output register at the pin and the coprocessor's credits.
A request captured by its input stage at edge n+5 is registered at the pin at
edge n+6 when it wins its port at once.

Atomic unit
~~~~~~~~~~~

An atomic goes to the address-order unit ``crf_atomic`` first. The unit
hashes the address into a two-way table of 64 sets (one 64x64 macro, bits 5:0
as the set, bits 31:6 as the tag), with a 16-entry overflow table in flops. Its
read-modify-write has the same shape and the same bypass as the slice's key
table. The atomic takes an index of the 64-entry atomic store (two 64x64
macros), which is shared out as 16 indices per slice, and either waits behind
the last atomic to the same address or becomes ready at once in the queue of
its port. Ready atomics go back through the allocator as its fifth source.

An atomic is released when the coprocessor response of its predecessor reaches
the top. A slice that has used its 16 indices holds back only its own atomics.
Atomics travel on separate credits and cannot fill the buffer of ordinary
requests.

Response side
~~~~~~~~~~~~~

Each port has a response stage ``crf_rsp_in`` with an 8-entry buffer
organised as queues by destination slice. It returns the coprocessor's
credits and sends release events to the atomic unit. The response allocator
``crf_rsp_alloc`` makes one match per cycle between the four ports and the
four slices and registers the response toward its slice.

Register slave and reset pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crf_regs`` is the AHB-Lite slave. It holds ``CONTROL``, ``PORT_MAP`` and the
error bits, drives ``cfg_quiesce`` of each slice, and counts the events of the
slices, ports and atomic unit. ``crf_reset`` holds the reset stages described
under clock and reset.

Memories
--------

All 19 memories are ASAP7 register files. RTL reaches them only through the
wrappers ``crf_ram_128x64`` and ``crf_ram_64x64``.

============================== ===================== =========== =======
memory                         macro                 level       count
============================== ===================== =========== =======
key table                      fakeregfile_128x64    slice       4
request store, bits 63:0       fakeregfile_128x64    slice       4
request store, bits 127:64     fakeregfile_128x64    slice       4
reorder data                   fakeregfile_128x64    slice       4
atomic address table           fakeregfile_64x64     top         1
atomic store, low and high     fakeregfile_64x64     top         2
============================== ===================== =========== =======

================== ===== ===============================================================
wrapper port       dir   meaning
================== ===== ===============================================================
``clk``            in    clock of both the read and the write port
``read_enable``    in    take ``read_address`` at this edge
``read_address``   in    7 bits (128x64) or 6 bits (64x64)
``read_data``      out   64 bits, valid after the edge that took the address, held until
                         the next read
``write_enable``   in    write at this edge
``write_address``  in    row to write
``write_data``     in    64 bits
``write_mask``     in    bit i set writes bit i
================== ===== ===============================================================

The simulation model shipped with the kit lacks the pins of the LEF, and a
model written for this project (``rtl/models``) stands in for it. A read and a
write of the same row at the same edge return scrambled read data in that
model, which makes a missing bypass fail the testbench. Memory contents start
random in simulation, as in silicon.

The macros have a typical Liberty view only. Clock to output is 218 ps, setup
and hold are 50 ps, and all signal pins lie on M4 along one long edge. Sign-off
applies a 10% derate to instances with only a typical view. Every figure in
this specification that rests on the macros' timing is therefore an estimate,
and the true slow-corner delay is not known.

================= ================ ============ =========
macro             size             area         power
================= ================ ============ =========
128x64            8.36 x 33.60 um  281 um2      3.5 mW
64x64             8.36 x 28.00 um  234 um2      2.5 mW
================= ================ ============ =========

Timing plan
-----------

Setup is signed off at SS (0.63 V, 100 C) with a 5% derate and 30 ps of
uncertainty, and hold at FF with 8 ps. After clock to output and setup of the
flops (about 55 ps) and the derate, about 950 ps of logic fit between two
registers. Each port is registered or captured in a register next to its pin.

S2 key-table turnaround
~~~~~~~~~~~~~~~~~~~~~~~

The key table must turn around in one cycle for back-to-back requests on one
key. Its read data, the tag compares, the bypass, the decision and the write
close in that cycle. The path starts and ends at the same macro clock pin, and
clock skew does not enter it.

========================================== ======
element of the S2 path                     ps
========================================== ======
macro clock to output, 218 plus 10%        240
wire to the compare logic                  25
two 25-bit tag compares with live bits     160
write-in-flight bypass                     45
allocate decision                          120
write word and mask select                 45
wire to the macro pins                     25
macro setup, 50 plus 10%                   55
path                                       715
========================================== ======

==================================================== ======
budget of the S2 path                                ps
==================================================== ======
period                                               1111
setup uncertainty                                    -30
5% derate on the 420 ps of cells and wires           -21
path                                                 -715
left                                                 345
==================================================== ======

The 345 ps left must cover the macro's unknown slow-corner delay and the
placement. The overflow compare runs in S1 after the CRC and is registered into
S2, where it does not lengthen this path.

Other long paths
~~~~~~~~~~~~~~~~

Each of these starts and ends at a register. The figures are estimates.

========================================================== ========= ==========
path                                                       cycle     estimate
========================================================== ========= ==========
CRC-32 of the key and 48 overflow compares                 S1        500 ps
128-entry next-pointer read and ready-queue push           R2        500 ps
crossbar bus across the strip (up to 350 um) and port mux  n+6       450 ps
========================================================== ========= ==========

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's limits and are locked. Each counts
from the mean clock arrival at the top's registers, with a ``BUFx4`` driving
each input and 5 fF on each output.

================================ ============ ===================
top interface                    in and out   left inside
================================ ============ ===================
cluster links ``clN_*``          445 ps       636 ps
coprocessor ports ``cpP_*``      610 ps       471 ps
AHB-Lite ``ahb_*``, ``rst_n``    555 ps       526 ps
================================ ============ ===================

The slice budgets follow from these. A slice stands directly above the pins of
its cluster, about 2 um away, and at the cluster link it keeps most of what the
top's budget leaves inside. Its budget is the 445 ps of the top plus about 25 ps
for the port buffer and wire at the top, plus 50 ps (half the skew limit)
because the slice registers may be clocked earlier than the mean of the top. All
other slice ports are registered at both ends, with the slice register at the
pin. The slice needs only clock to output and a few micrometres of wire there,
keeps 300 ps, and leaves the rest to the top for its route into the strip or
across to ``crf_regs``.

================================================ ======================= ==============
slice ports                                      input and output delay  slice keeps
================================================ ======================= ==============
``cl_req_*``, ``cl_rsp_*``                       520 ps                  561 ps
``tl_req_*``, ``tl_atomic_credit``, ``tl_rsp_*`` 781 ps                  300 ps
``cfg_quiesce``, ``evt_*``, ``rst_n``            781 ps                  300 ps
``scan_*``                                       shift mode only
================================================ ======================= ==============

Hold across the slice edge is repaired at the top, where the timing model of
the slice gives the clock arrival of its registers. Write the slice timing
views from an SDC without a driving cell on ``clk``, because the model would
otherwise count the 25 ps of that cell into each arc.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is limited to 595 ps at each flop and macro clock pin, because
the neighbours share this clock and balance to it. Skew is limited to 100 ps
across both levels. The budget is split between the levels and counted with
the late derate and the driving cell of the ``clk`` port.

============================================= ======
insertion budget                              ps
============================================= ======
top, ``clk`` port to the slice clock pin      280
slice, clock pin to flops and macros          220
sum                                           500
5% late derate                                25
driving cell of the ``clk`` port              25
total                                         550
limit                                         595
margin                                        45
============================================= ======

The tree of the top starts at ``clk`` in the middle of the north edge, runs
along the strip, and feeds the clock pins of the four slices on their north
edges as well as the registers and macros of the top. Each slice has its own
tree from its clock pin. Put the macro clock pins on the same tree as the flops
around them, because a separate macro tree clocks the macros well ahead of their
flops and costs hold buffers. The flops and macros of the top are balanced to
the slice registers and also sit at about 500 ps. Clock gates count within these
budgets. The 128-bit crossbar buses cross the top to ports on the far edge, and
the insertion limit leaves little room for useful skew there. Those paths are
planned to close without it.

Floorplan
---------

Slice
~~~~~

The slice outline comes from its cell estimate. Cells are taken at 0.20 um2
each on average, including scan, clock and repair cells, and utilization counts
the macros with the cells.

====================================================== ============
item                                                   value
====================================================== ============
cells, 21,000 at 0.20 um2 (estimate)                   4,200 um2
macros, 4 x 281 um2                                    1,124 um2
area at 54% utilization                                9,859 um2
outline at 1.6:1                                       79 x 126 um
area of the outline                                    9,954 um2
utilization of the outline                             53.5%
====================================================== ============

Requests flow north and responses flow south. The cluster link is on the south
short edge, the top link and ``clk`` on the north short edge, and scan,
configuration, events and ``rst_n`` on the west long edge, in its northern
quarter next to the top's crossbar strip. Signals use M1 to M6.

=============================================== ======== ===============================
pins                                            count    edge
=============================================== ======== ===============================
``cl_rsp_*``                                    69       south, western half
``cl_req_*``                                    130      south, eastern half
``tl_rsp_*``                                    72       north, western half
``clk``                                         1        north, middle
``tl_req_*``, ``tl_atomic_credit``              138      north, eastern half
scan, ``cfg_quiesce``, ``evt_*``, ``rst_n``     89       west, y about 92 to 124 um
=============================================== ======== ===============================

The macros stand against the long edges. Their pins all lie on one long edge,
so the macros on the east edge are placed in R0 and those on the west edge are
mirrored (MY), and all pin edges face the core. A channel of at least 3 um in
front of each pin edge is kept for pin access and hold buffers. The macros'
50 ps hold time, 55 ps with the derate, needs a few buffers on each input.

===================== ======== ================== ============ ============================
macro                 edge     y (about)          orientation  next to
===================== ======== ================== ============ ============================
key table             east     6 to 40 um         R0           S0, S1 and S2 at the south
reorder data          west     6 to 40 um         MY           retirement and ``cl_rsp``
store, bits 63:0      west     48 to 82 um        MY           between S2 and S4
store, bits 127:64    east     48 to 82 um        R0           between S2 and S4
===================== ======== ================== ============ ============================

The output register and the issue logic sit at the north edge between the two
halves of ``tl_req``. R0 to R2 start at the north edge below ``tl_rsp`` and
write the reorder data macro at the south-west.

Top
~~~

The top is about 450 x 180 um (2.5:1). Its outline follows from the row of
slices and from the wiring of the crossbar, not from its cells.

========================================================= =========
width                                                     um
========================================================= =========
west area for the register slave, reset, scan and atomics 90
gap to slice 0                                            10
four slices of 79 um                                      316
three channels of 10 um between slices                    30
east margin                                               4
total                                                     450
========================================================= =========

========================================================= =========
height                                                    um
========================================================= =========
south margin below the slices                             2
slice                                                     126
crossbar strip                                            50
north margin                                              2
total                                                     180
========================================================= =========

The slices stand in a row along the south edge in R0, 10 um apart (the limit is
12 um). Slice N has its lower left corner at about x = 100 + 89 N um, directly
above the pins of cluster N. Coprocessor port P is on the north edge above
slice P, ``clk`` is at the middle of the north edge, and AHB-Lite, ``rst_n`` and
scan are on the west edge in its southern half. Signals use M1 to M7, and M8 and
M9 carry the supply mesh.

===================== ======== ======================================
pins                  count    edge
===================== ======== ======================================
``cl0_`` to ``cl3_``  796      south, under slices 0 to 3
``cp0_`` to ``cp3_``  912      north, above slices 0 to 3
``clk``               1        north, middle
AHB-Lite, ``rst_n``   87       west, southern half
scan                  417      west, southern half
===================== ======== ======================================

The slices route only up to M6, which leaves M7, a vertical layer, as the only
top layer above them. All horizontal wires of the top must therefore run in
the strip above the slices. Input stage N and the response register toward
slice N stand in the strip above slice N, output stage P and response stage P
near their pins on the north edge, and the two allocators at the middle of the
strip. Signals to the west edge of a slice come down the channel on its west
side.

The strip's height comes from the horizontal wires that cross its centre,
between slices 1 and 2.

=================================================================== ===============
wires at the centre cut                                             count
=================================================================== ===============
four request buses of 145 bits (data, tag, valid)                   580
atomic unit request bus                                             145
four response buses of 82 bits (data, tag and control)              328
scan chains of slices 2 and 3, in and out                           160
grants, selects, port map, configuration, events and reset          70 to 100
total                                                               1,280 to 1,310
=================================================================== ===============

M2, M4 and M6 carry horizontal tracks at 25.9, 20.8 and 15.6 per um, 62 per um
in all. M2 is mostly taken by pin access of the cells in the strip, and part of
M4 and M6 by the supply. About 29 tracks per um are assumed usable for through
wires. The wires then take 44 to 45 um, and the strip is about 50 um to leave
room for its logic. Its buffers alone hold about 9,300 flops (four input stages
of 10 x 145 bits, four response buffers of 8 x 82 bits and the port registers),
about 3,400 um2 as SDFHx1, a fifth of the strip. Global routing of the first
placement sets the final height, and the width then follows to keep 2.5:1.

The west area holds ``crf_regs`` and ``crf_reset`` next to their pins in the
south-west, the scan fan-out beside the scan pins, and ``crf_atomic`` in the
north-west next to the west end of the strip. The three 64x64 macros stand
against the west edge in its northern half (y from about 88 to 178 um, 3 um
apart), mirrored (MY) so that their pins face the atomic unit's logic to the
east.

The cells of the top (about 17,000, of which about 12,000 are flops, both
estimates) need about 5,000 um2. That is about 12% of the 41,000 um2 outside the
slices, which leaves the top room for its buffers, repeaters and clock tree.

These outlines are first estimates. The trial synthesis sets the cell area,
and the outline that 54% then gives becomes a goal at RTL freeze.

Scan, clock gating and power
----------------------------

All flops are scan flops. The ASAP7 scan flop ``SDFH`` has only a QN output, and
a chain inverts at each flop. Chains hold at most 300 flops and stay within
their level, and the flow stitches them by location after placement. In the RTL,
``scan_out`` is tied to 0 and ``scan_in`` is unused. All chains of both levels
are brought out on the top's west edge.

======= ========= ==================== ================= ===================
level   chains    flops (estimate)     flops per chain   flops at 300 each
======= ========= ==================== ================= ===================
slice   40        8,400                210               12,000
top     48        12,000               250               14,400
======= ========= ==================== ================= ===================

The estimates need at least 28 chains in a slice and 40 at the top (about 42
with some margin), and the ports give 40 and 48. The flow uses all ports and
keeps the chains of a level equal in length. A slice can then grow to 12,000
flops and the top to 14,400 before the limit is reached.

Register banks with a common enable, such as the entries of the input and
crossbar buffers and the rows of the overflow tables, are clock gated through
the wrapper ``crf_clock_gate``, with ``test_enable`` connected to ``scan_en``.
Single registers are not gated. In shift mode all gates are open and the
shift clock reaches all flops.

Static IR drop is limited to 3% on each rail, counted from the bumps to any
cell. The M8 and M9 mesh of the top feeds the M6 straps of the slices, and the
straps and rails inside a slice carry the current on to its cells. The two
drops are in series and add, and the limit is shared out between the levels.

=========== ========== ============================================================
level       IR drop    measured
=========== ========== ============================================================
slice       1%         from the M6 straps of the slice to its cells
top         2%         from the bumps to the cells of the top and the slice straps
=========== ========== ============================================================

Each 128x64 macro is taken at 3.5 mW and each 64x64 at 2.5 mW, 14 mW per slice
and 7.5 mW at the top. The cells' power comes from the activity of the
workload run.

Sign-off
--------

Each level is signed off separately with the ``signoff`` command. The slice is
run first, because the top needs its passing result on the same layout and
RTL.

======= =============== ========================== =================================
level   design          configuration              limits
======= =============== ========================== =================================
slice   ``crf_slice``   ``signoff/crf_slice.toml``  ``signoff/crf_slice.limits.toml``
top     ``crf_top``     ``signoff/crf_top.toml``    ``signoff/crf_top.limits.toml``
======= =============== ========================== =================================

The slice is tested where it stands, by the top's testbench through
``dut.u_slice0``. The limits hold the cells to twice the estimates (42,000 per
slice, 34,000 at the top), the IR drop to the shares above, the slices to M6
and the top to M7. The top's workload run prints ``FIGURE requests_per_ns``,
the requests accepted on all four cluster links per nanosecond over its
measured window, and the limit is 3.6 or more. Because 3.6 is the peak itself,
the window tolerates only a handful of lost cycles.

The command does not measure everything. Scripts of the project cover the
scan shift through all chains, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels (insertion delay
and skew included), the SLVT share of at most 35% of the cells, and the two
correlation results of the flow on the final run: estimated wire capacitance
before detailed routing within 5% of extracted in total and within 20% for 90%
of the nets longer than 20 um, and no endpoint that met its stage margin after
placement or clock tree synthesis missing setup by more than 10 ps after
extraction.

The ordering protocol is model-checked in two Murphi models. The message model
holds the clusters, the slice chains, the atomic unit, the coprocessors and the
credits. The pipeline model holds S1 to S4 and R0 to R2 with their tables, and
only the stalls and bypasses given above. Their sizes, properties and results
are in :doc:`model`.

Trial synthesis
---------------

**The trial synthesis has not been run.** The cell counts, flop counts and
areas above are estimates. When you run the trial synthesis, enter its figures
in the table below. Then ``ENTRIES`` is chosen from 96 to 128, the latency limit
becomes ``ENTRIES`` - 11 and the overflow table ``ENTRIES``/2 - 16 entries, and
the outlines are recomputed at 54% utilization.

====================================== ================= ==================
figure                                 estimate          trial synthesis
====================================== ================= ==================
``ENTRIES``                            128               not yet run
slice cells                            21,000            not yet run
slice flops                            8,400             not yet run
slice cell area                        4,200 um2         not yet run
top cells, own                         17,000            not yet run
top flops, own                         12,000            not yet run
S2 path at SS                          715 ps            not yet run
====================================== ================= ==================

The top's estimate leaves only about 5,000 cells beside its 12,000 flops, which
is few for the buffer reads and port multiplexers of the crossbar. The limit of
34,000 cells leaves room if the count comes in higher.

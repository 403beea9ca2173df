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

The RTL is frozen at commit 4dea614. Any later change to a file under
``rtl/`` must give the report line, review finding or failing test that calls
for it, both in its commit message and in a run record under ``runs/``.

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

All fabric logic outside ``crf_regs`` therefore makes its first state change at
E3, and its outputs can change from cycle 4 on. Because credit outputs are
registers, the first credit pulse of each fabric receiver is visible in cycle 4
exactly, unless ``CONTROL`` holds it. The engine clusters and the coprocessors
are reset by the same ``rst_n`` in the same cycles and return their first
credits in cycle 4 or later. Because there is only one clock domain, a reset
always resets the whole fabric together with its neighbours' link logic. What
remains after a reset in mid-traffic is given in :doc:`interface`.

The slices see a reset three cycles after the pins do, while the neighbours are
already in reset. To keep the pins quiet from the first cycle after ``rst_n`` is
sampled low, the top gates ``clN_req_credit`` and ``clN_rsp_valid`` with the
first stage of ``crf_reset``. The port registers of ``cpP_req_valid`` and
``cpP_rsp_credit`` are cleared by ``rst_n`` directly for the same reason.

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
                       bypass, request credits to the cluster and their hold
``crf_crc32``          CRC-32 of the 48-bit key in one cycle
``crf_order_table``    two-way key-order table of 128 sets in one 128x64 macro,
                       live bits in flops, overflow table in flops
``crf_entry_pool``     free entry list and per-entry state in flops: set, way,
                       group, slot, atomic bit, next pointer, next-valid and the
                       successor's atomic bit
``crf_ready_queue``    three ready queues (new ordinary requests, other ordinary
                       requests, atomics) and the wait lists of the groups
``crf_issue``          request store (two 128x64 macros), queue choice and wait
                       counts, top-link output register and its credits
``crf_rob``            eight reorder buffers of 16 slots, data in one 128x64
                       macro, retirement to the cluster
====================== ===========================================================

The sizing parameter ``ENTRIES`` is the number of in-flight entries. The plan
allowed 96 to 128, and the trial synthesis set it to 96 (see the trial
synthesis section). An entry is held from S1 until R2 has processed its
response. Its index is also the request store row and the slice entry of the
coprocessor tag. S1 takes the lowest entry that was free at the start of its
cycle, so an entry that R2 frees in cycle t can be taken again in cycle t+1.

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
                 table and with the request in S2, free entry taken, store row written
n+2      S2      key-table data, both tag compares with the live bits, write-in-flight
                 bypass, decision; key-table or overflow write, next pointer write;
                 reorder slot of the group taken; ready-queue push
n+3      S3      head of the chosen ready queue drives the store read address, which the
                 macro takes at edge n+3
n+4      S4      store data into the output register
n+5      link    ``tl_req_valid`` high
======== ======= ==========================================================================

In S2 a hit in a way or in the overflow table appends the request to its key's
chain. The old tail's next pointer is written, the request becomes the new
tail, and the request is parked. A miss with a free way allocates that way and
makes the request ready. A miss with both ways live allocates an overflow
entry instead. A miss takes the lowest free way, and then the lowest free
overflow entry. Only a miss that finds both ways and the overflow table full
stalls S1 and S2, and they then read the same set again every cycle until a
way or an overflow entry frees. S1 also stalls when no entry is free. While S1
is stalled, new requests wait in the input buffer, and the cluster stops once
its eight credits are used.

Key-order table and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 64-bit row of the key table holds the two ways of one set. S2 writes one
way at a time with the write mask. The live bit of each way is kept in flops,
and a way whose live bit is clear is ignored, which makes the random contents
of an unwritten row harmless.

============ ============= =====================================================
bits         field         contents
============ ============= =====================================================
32w+31:32w+7 tag of way w  CRC bits 31:7 of the key
32w+6:32w    tail of way w entry index of the last request of the chain
============ ============= =====================================================

The overflow table is in flops and holds ``ENTRIES``/2 - 16 entries, which is
32 at ``ENTRIES`` = 96. Each entry holds the full 32-bit hash, the chain tail
and a valid bit. An overflowed key keeps its overflow entry until its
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
full rate, for example 96/106 = 0.91 at L = 95.

With ``ENTRIES`` = 96, full rate holds for coprocessor latencies up to 85
cycles without crossbar queueing. This is the latency that the throughput
workload must keep to.

The reorder slots bind before the entries unless the groups are used in
turn. A slot is taken in S2 (cycle n+2) and is free again once retirement has
read it (cycle m+5 at the earliest), which is also L + 11 cycles. With the
eight groups used in turn, each group needs (L + 11)/8 of its 16 slots, 12 at
L = 85. With the groups drawn at random, a group's share of the 96 live
entries at L = 85 often exceeds 16. Its later requests then wait for a slot
while they hold their entries (late reorder slots below), and the slice falls
below full rate.

Ready queues and issue
~~~~~~~~~~~~~~~~~~~~~~

A ready request waits in one of three queues, which differ in the requests that
they take and in the credit that their heads need.

=========== ============================================================ =========
queue       requests                                                     credit
=========== ============================================================ =========
first       new ordinary requests that are ready in S2                   request
second      ordinary requests released by R2 or given a late slot        request
atomic      atomics from S2, released by R2 or given a late slot         atomic
=========== ============================================================ =========

In S3 the issue stage picks one head, and its entry drives the store read
address. The first queue goes whenever it is not empty and the slice holds a
request credit. In a cycle that the first queue does not take, the atomic queue
can go while the slice holds an atomic credit, and the second queue can go
while it holds a request credit. When both can go they take turns, and
otherwise the one that can go goes. Each queue is served in order. Because each
queue holds one credit class, S3 knows the class of its heads without a lookup,
and an atomic that waits for an atomic credit never holds back an ordinary
request.

The first queue has priority so that the five-cycle bound holds for every
ordinary request that finds its key free while the top link has credit. Such a
request finds the first queue empty, is its head in the next cycle and leaves
in S3, whatever waits in the other two queues.

A request pushed into an empty first or second queue is its head in the next
cycle. A new atomic is held in a register for one cycle before its push, so
every push decision of the atomic queue comes from registers or from R2, and
the late S2 decision stays off the link registers of all entries. Atomics have
no latency bound at the pins, so the extra cycle costs nothing that is
specified.

An entry is on at most one queue or wait list at a time. All lists share one
link array, and the queues are built to hold all entries, which means that they
cannot fill. In one cycle a queue can take a late-slot push, a staged atomic
and a released dependent, in any mix of classes. Pushes into one queue in one
cycle are linked in that order, with the released dependent last, so its index
is only ever written as data and is never decoded. R2 reads the class of the
released entry from a bit that each entry keeps beside its next pointer, written
when S2 appends the successor. This bit comes out of the same read as the next
pointer, so no second lookup lies in series with it. A late-slot push reads the
entry's own atomic bit through its registered index.

No queue can reorder a key. A parked request becomes ready only after the
response of its predecessor, so a chain has at most one ready member, and no two
requests on the ready lists share a key. Any order between the queues therefore
keeps key order. Atomics with different keys are not ordered within a cluster
(see the ordering rules in :doc:`interface`), and the atomic unit keeps atomics
to one address from overlapping.

A released dependent can leave on ``tl_req_valid`` 5 cycles after its
predecessor's response was valid on ``tl_rsp_valid``, at the earliest. R2
pushes it into the second or the atomic queue 2 cycles after the response, and
S3 and S4 follow.

**Late reorder slots.** A request that found its group without a free slot, or
with waiters, waits on its group's list. When retirement frees a slot, separate
logic decides in the next cycle, from registered state, to grant it to the head
of that group's wait list. The grant takes effect one cycle after the decision,
and the waiter enters its ready queue one cycle after that if its predecessor
has already answered. One slot is granted per cycle, to the lowest-numbered
group that has both room and waiters. A group is left out of the decision in
the cycle in which its own grant takes effect, because its room and its wait
list change at that edge, so a group gets at most one late slot every second
cycle while it can retire one response per cycle. A new request of a group with
waiters thus waits even while the group has free slots, so that slots are taken
in acceptance order within the group, which in-order retirement needs.

Each entry keeps a bit that says whether its successor holds a reorder slot.
The bit is set when the successor is appended with a slot, or when a late grant
gives it one. R2 pushes a released successor only when the bit is set, and
otherwise only marks it released, so that the grant pushes it later. An entry
is pushed exactly once either way.

**Bounded wait.** The issue stage keeps a wait count for the second and for the
atomic queue. A count goes up in each cycle in which the first queue issues
while the head of its queue holds the credit that it needs, and it is cleared
when its queue pops. When a count reaches 256, the slice stops returning
request credits to its cluster in the same way as ``cfg_quiesce`` does. The
owed credits are kept and are returned one per cycle once the queue has popped.
While a count stands at 256, the first queue also gives way to that queue's
head, unless the first queue's head entered an empty queue. Only such a head is
covered by the five-cycle bound, because any other one found an earlier request
still in the slice. Without this, a backlog that the first queue built up while
the top link had no request credit would still go first after the hold.

The head of the second or the atomic queue therefore leaves within 300 cycles in
which the slice holds a credit of its class. In each such cycle the first queue
issues, the other waiting queue takes its turn, or the head itself leaves. Once
the hold has started, the first queue can still take the requests that enter it
while it is empty. These are the requests in S1 and S2 and those that the
cluster can still send with its 8 credits.

================================================== ========
cycles in which the head holds its credit          at most
================================================== ========
first-queue issues counted before the hold         256
new requests after the hold, S1, S2 and 8 credits  10
one turn of the other waiting queue                1
the head's own issue                               1
total                                              268
================================================== ========

The interface states 300 cycles, which leaves a margin of 32. A cluster that
sends in every cycle sees the hold as a pause of a few cycles on
``cl_req_credit``.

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
m+4       R2           reorder data written, slot marked done, entry freed; next pointer,
                       next-valid and the successor's atomic bit read in this cycle;
                       successor pushed into the second or the atomic queue if it holds a
                       slot, or else marked released; without a successor, the live bit or
                       the overflow entry cleared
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
       S2 with the table compare. A match on an overflow entry that R2
       releases at the same edge is dropped. R2 releases it only when it frees
       the chain's last request and S2 does not win that tail, so the match
       stays when S2 wins.
   * - S2 appends a request to an entry whose response is in R1.
     - R2 reads the next pointer and next-valid in the cycle in which it acts,
       never in R1.
   * - S2 hits a chain whose tail is the entry that R2 frees in the same
       cycle.
     - S2 wins. The new request is made ready at once and becomes the tail, S2
       sets no next-valid bit in the freed entry, and R2 leaves the live bit
       or overflow entry set. The freed entry's next pointer may be written,
       but it is never read.
   * - A miss finds both ways live and the overflow table full.
     - S1 and S2 stall and read the set again every cycle until room frees.
   * - A request's group has no free reorder slot.
     - The request keeps its entry and store row and waits on its group's
       list. The pipeline does not stall.
   * - S1 writes a store row while S3 reads one.
     - No bypass is needed. S1 writes the row of the entry that it has just
       taken, which is on no queue, and S3 reads only rows of queued entries.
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

Each input stage looks the port up in its own copy of ``PORT_MAP``, 32 flops
that load the value of ``crf_regs`` in every cycle. The lookup's inputs are
then the slice's opcode pins and the stage's own flops, and the bus from the
register slave reaches only the copies. A write to ``PORT_MAP`` reaches the
copies one cycle later. This is safe because ``PORT_MAP`` may change only
while every slice is quiesced and idle, so no request takes a port in that
cycle. The copies have no reset. They load the reset value from ``crf_regs``, which
leaves reset at E0, and hold it by E0 at the latest, three edges before the
crossbar leaves reset.

The allocator ``crf_xbar_alloc`` makes one match per cycle between five
sources (the four input stages and the atomic unit) and five destinations (the
four ports and the atomic unit), from queue flags and coprocessor credit counts
that it keeps itself. It computes the match for each cycle one cycle ahead,
from the state that the queues and credits will have, and registers it, so the
crossbar selects come straight from flops. Each input stage asks for at most
one port per cycle, and each port grants one of the sources that ask for it,
least recently served first.

An input stage marks the cycles that come five cycles after its cluster drove
an ordinary request, from a five-flop delay of ``clN_req_valid`` and opcode
bit 7 at the pins. A request whose way is clear arrives in such a cycle, so a
marked arrival is the only kind that the Latency rule can bind to n + 7. The
stage asks for the port of the request that arrives in the cycle ahead of
everything else, and on a grant reads that entry instead of its port queue's
head. An arrival that is not marked does the same unless the stage holds its
cluster's credits. Otherwise the stage picks one of its waiting ports, least
recently served first, and that pick moves on only when it is granted. An
arrival that does not go first joins the waiting flags a cycle later, so the
port lookup lies only on the arrival's own path, which ends at the port
arbiters.

The atomic unit picks among the stages that offer an atomic, least recently
served first. A stage offers in a cycle that is not marked and in which no
arrival of its own may go first, when it has sent a waiting request on each
waiting port with a credit since its last take, and while it is the last
source served at each of those ports, so that no source that it has passed
there wins the port while it takes its atomic. A port without a credit grants
nobody, so it is left out of both tests. The offer is taken from flops, queue
flags and port credits and decided beside the port picks, so the stage asks
for its waiting port in the same cycle. If its offer wins, the port's grant
to the stage is dropped as the match is registered. Since the stage is then
last at that port, no other source asked for it, and the port only stays
idle. The input stage flags an arrival that may go first ahead of its port
lookup, two gates from flops, and the flag keeps the stage's offer out of
the atomic unit's pick, so a pick is never dropped after it has blocked the
other stages. An arrival whose port has no credit holds the offer off too.
Offers are made only while the atomic unit is ready and took nothing in the
cycle before, which is when its ``take_ready`` is sure to hold in the next
cycle, so no take is refused.

Each stage counts, for each port, the cycles in which an arrival or a take
goes ahead of that port's oldest waiting request while the port has a credit,
and resets the count when it sends a waiting request there. At 8 it drives
the slice's ``cfg_quiesce`` with the ``CONTROL`` bit, so the cluster's marked
arrivals stop after its remaining credits and the waiting request goes in a
free cycle, and it makes no take until the count is reset. An atomic that the
atomic unit could take but does not is counted too, whatever held it off. At
16 it holds the credits and needs no turn, and at 32 it needs neither to be
last at its ports nor the port counts below 8, and its stage then asks for no
waiting port while it offers. The interface's bounds follow from these counts, as the design
review derives them.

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

The unit issues at most one atomic every two cycles. When it is idle, an atomic
that it takes from the allocator is on its ``issue_valid`` output 6 cycles
later, and then goes through the allocator to its port.

Response side
~~~~~~~~~~~~~

Each port has a response stage ``crf_rsp_in`` with an 8-entry buffer
organised as queues by destination slice. It returns the coprocessor's
credits and sends release events to the atomic unit. A buffer entry is held
until its response has gone to the slice and, for an atomic, until the atomic
unit has accepted its release. The coprocessor's credits therefore also bound
the release events. The response allocator
``crf_rsp_alloc`` makes one match per cycle between the four ports and the
four slices and registers the response toward its slice. The match is built in
two phases within the cycle. In the first, every port asks for every slice it
holds a response for, each slice grants one port and each port accepts one
grant, both round robin, and a slice's priority moves only when its grant is
accepted. In the second, the slices and ports left over are paired, lowest
index first, without moving any priority. A single proposal per port is not
enough: ports that collide on one slice then leave another slice idle, and the
response side falls to about 0.68 responses a cycle per port (run r06).

Register slave and reset pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crf_regs`` is the AHB-Lite slave. It holds ``CONTROL``, ``PORT_MAP`` and the
error bits, drives ``cfg_quiesce`` of each slice, and counts the events of the
slices, ports and atomic unit. ``crf_reset`` holds the reset stages described
under clock and reset.

Model checking
--------------

The ordering protocol was model-checked in Murphi before the RTL of
``crf_order_table``, ``crf_entry_pool`` and ``crf_atomic`` was written. The
pipeline model follows one slice cycle by cycle with all of its tables, and the
messages model follows the links between clusters, slices, the atomic unit and
the coprocessors across a reset. All runs finish without an error, and every
known bad variant fails. Their sizes, properties, results and what they leave
out are in :doc:`model`. You run them with ``make model``.

The models fixed the choices that the plan left open, and the RTL follows the
same rules:

#. S2 takes the whole row from the bypass register when S1 read the set that S2
   wrote at the same edge.
#. S2 reads the live bits in its own cycle, so a way that R2 frees in cycle t
   can be allocated in cycle t+1.
#. S1 compares the hash with the valid overflow entries and with S2, and takes
   S2's overflow index for the same key. The match is qualified with an R2
   release of that entry at the same edge, which R2 makes only when S2 does
   not win the tail.
#. The lowest free way, overflow entry and slice entry are allocated.
#. S2 wins against R2 on a chain whose tail R2 frees in the same cycle.
#. R2 reads the next pointer in the cycle in which it acts, and pushes a
   successor only if it holds a slot.
#. S3 takes the first queue before the second, and a push can be taken in the
   next cycle.
#. The second queue takes a release and a late slot in one cycle.
#. S2 takes a slot only when its group's wait list is empty.
#. Late slots are granted from registered state, one group per cycle, never at
   retirement in the same cycle.
#. Every entry is pushed exactly once.
#. The atomic unit releases a successor when the response is accepted at the
   top, into the queue of the successor's own port.
#. An atomic taken in the cycle in which its address's tail is released wins,
   as S2 does in the slice.
#. An atomic waits at the head of its slice's atomic queue while the slice's
   share of indices is used up, and nothing else waits with it.
#. Every receiver returns its first credit in cycle 4 after reset or later.

Each counterexample that a model found is a directed test of the top-level
testbench, listed in :doc:`model`.

The pipeline model holds the three ready queues, the staged atomic and the
class bit kept beside each next pointer. It chooses the queue that issues
freely in every cycle, so the priority, the turns and the wait counts are not
in the model, and only the safety of any order between the queues is proved.

Known limitations
-----------------

These weaknesses of the design are known and accepted. Neither loses order or
data.

* **Credit pause under steady passing.** A cluster that keeps a dependent or an
  atomic waiting behind a new request in every cycle gets a pause of a few
  cycles on its request credits after every 256 counted cycles (see the bounded
  wait under the ready queues). Its request rate then drops by a few percent,
  and the pause applies to all eight groups of the cluster.
* **Atomic wait without an atomic credit.** The bound of 300 cycles counts only
  cycles in which the slice holds an atomic credit. While the slice's 16 atomic
  indices at the top are in use, an atomic waits for as long as the atomic unit
  takes to return a credit, which can be a coprocessor round trip. Only the
  atomics of that slice wait. Its ordinary requests go on.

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
CRC-32 of the key and 32 overflow compares                 S1        500 ps
96-entry next-pointer read and ready-queue push            R2        500 ps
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
its cluster, about 2 um away. At the cluster link its budget is the 445 ps of
the top plus 45 ps for the top's port buffer and the short wire up to the slice
edge. Every other slice port faces a register of the top at its other end, so
the slice and the top each take about half of the cycle there. The scan ports
take half of the 10 ns cycle in shift mode.

================================================ ======================= ==============
slice ports                                      input and output delay  slice keeps
================================================ ======================= ==============
``cl_req_*``, ``cl_rsp_*``                       490 ps                  591 ps
``tl_req_*``, ``tl_atomic_credit``, ``tl_rsp_*`` 555 ps                  526 ps
``cfg_quiesce``, ``evt_*``, ``rst_n``            555 ps                  526 ps
``scan_in``, ``scan_out``                        555 ps, 5000 ps (shift) 526 ps
================================================ ======================= ==============

All slice budgets count from the mean clock arrival at the slice's registers,
with the same ``BUFx4`` driver and 5 fF load as at the top. The budgets of the
slice are not locked, and its sign-off configuration holds them.

Hold across the slice edge is repaired at the top, where the timing model of
the slice gives the clock arrival of its registers. Write the slice timing
views from an SDC without a driving cell on ``clk``, because the model would
otherwise count the 25 ps of that cell into each arc.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is limited to 595 ps at each flop and macro clock pin, because
the neighbours share this clock and balance to it. Skew is limited to 100 ps
across both levels. The budget was split between the levels and counted with
the late derate and the driving cell of the ``clk`` port. The as-built column
is the flat timing of both levels' final data at SS (run r31). The trees
that produce it are described under Clock trees below.

============================================= ======== ==========================
insertion (ps)                                budget   as built, SS
============================================= ======== ==========================
top, ``clk`` port to the slice clock pin      280      258 to 269, derated
slice, clock pin to flops and macros          220      139 to 204 inside the top
5% late derate                                25       in the figures above
driving cell of the ``clk`` port              25       in the figures above
total                                         550      379.3 to 472.6
limit                                         595      595
margin                                        45       122.4
============================================= ======== ==========================

The top's tree feeds the clock pins of the four slices on their north edges as
well as the registers and macros of the top, and each slice has its own tree
from its clock pin. The macro clock pins are on the same tree as the flops
around them, because a separate macro tree clocks the macros well ahead of
their flops and costs hold buffers. Clock gates count within these budgets.
The 128-bit crossbar buses cross the top to ports on the far edge, and the
insertion limit leaves little room for useful skew there. Those paths are
planned to close without it. The only registers clocked late on purpose are
those of the top's clock region 5, which the clock ECO of run r31 delays by
15.7 ps (see Clock trees below).

Floorplan
---------

This section gives the floorplan as built, in runs r30 (slice) and r31 (top),
and derives its sizes. The flow computes every size below from the netlist and
the settings, so the figures move with the design. Coordinates are in um from
the lower left corner of the level's die.

Slice
~~~~~

The plan took 21,000 cells at 0.20 um2 each and sized a slice of about
79 x 126 um. The slice's floorplan does not use that estimate. The floorplan
stage counts the cell area of the synthesized netlist after the scan swap, adds
10% for the clock tree, buffering and repair, adds the macros, and sizes a
1.6:1 core for 54% utilization, with the macros counted as cells.

====================================================== ================================
item                                                   as built (run r30)
====================================================== ================================
cells after the scan swap                              5,492 um2
growth of 10%                                          549 um2
macros, 4 x 281 um2                                    1,124 um2
sum                                                    7,165 um2
core at 54%                                            13,268 um2
core at 1.6:1 on the 0.27 um rows and 0.054 um sites   90.99 x 145.80 um, 13,266 um2
die with a margin of 1.08 um                           93.15 x 147.96 um, 13,782 um2
utilization at detailed placement, and at sign-off     52.8%, 55.1%
====================================================== ================================

The die is within the goal of 14,100 um2 that the limits set at RTL freeze.
Utilization at sign-off counts the clock tree, the scan enable buffers and the
repair cells that were added after placement, which the 10% growth was meant
to cover.

Requests flow north and responses flow south. The cluster link is on the south
short edge, the top link and ``clk`` on the north short edge, and scan,
configuration, events and ``rst_n`` on the west long edge above the west macro
column, next to the top's crossbar strip. Signals use M1 to M6, with pins on M5
on the north and south edges and on M4 on the west edge.

================================================= ======== ======== ==================================
pins                                              count    layer    edge and span
================================================= ======== ======== ==================================
``cl_req_*``, ``cl_rsp_*``                        199      M5       south, x = 12.5 to 80.7
``tl_req_*``, ``tl_atomic_credit``, ``tl_rsp_*``  210      M5       north, x = 12.5 to 80.7
``clk``                                           1        M5       north, x = 46.6
scan, ``cfg_quiesce``, ``evt_*``, ``rst_n``       89       M4       west, y = 93.9 to 145.8
================================================= ======== ======== ==================================

The pins of both short edges lie between the macro columns, and those of the
west edge start one channel above the west column's top macro.

The macros stand in two columns against the long edges. Their pins all lie on
the west edge of the LEF, so the macros of the east column are placed in R0 and
those of the west column are mirrored (MY), and every pin edge faces the core.
The south pair stands on the core's bottom edge. The store pair is centred in
the core's height, which leaves 22.6 um between it and the south pair, between S2 and
the issue stage.

===================== ================================= ======== ====================== ============
macro                 instance                          column   lower left corner      orientation
===================== ================================= ======== ====================== ============
key table             ``u_order_table.u_table.u_macro`` west     (1.080, 1.104)         MY
store, bits 63:0      ``u_issue.u_store_low.u_macro``   west     (1.080, 57.264)        MY
store, bits 127:64    ``u_issue.u_store_high.u_macro``  east     (83.700, 57.264)       R0
reorder data          ``u_rob.u_data.u_macro``          east     (83.700, 1.104)        R0
===================== ================================= ======== ====================== ============

The rows stop 3 um short of each macro in x and 1.08 um in y, which leaves a
channel for pin access and hold buffers. The macros' 50 ps hold time, 55 ps
with the derate, needs a few buffers on each input. Between the columns the
core keeps 74.3 um of width for cells. The output register and the issue logic
sit at the north edge beside ``tl_req``. R0 to R2 start at the north edge
beside ``tl_rsp`` and write the reorder data macro at the south-east.

Top
~~~

The plan put the top at about 450 x 180 um (2.5:1) around slices of the
estimated outline. As built, the outline follows from the slice's LEF and from
the crossbar strip, not from the top's cells. The height stacks the port
buffer band, the slices and the strip. The width keeps the aspect ratio, and
what the row of slices leaves of it is the west area.

================================================================ ===================
height                                                           um (run r31)
================================================================ ===================
core margin and cluster port buffer band, 1.08 + 3.24            4.32 to the slices
slice                                                            147.96
slice halo                                                       1.08
crossbar strip, set to 50                                        50.22
core height, rounded up to 750 rows of 0.27 um                   202.50
================================================================ ===================

================================================================ ===================
width                                                            um (run r31)
================================================================ ===================
slice pitch, slice width and 10, rounded up to 1.728             103.68
channel between slices                                           10.53 (limit 12)
row of slices, 3 x 103.68 + 93.15                                404.19
core width at 2.5:1, 2.5 x 202.50                                506.25
west area, what the slices leave (80 at least)                   102.06, then 102.60
                                                                 once slice 0 is put
                                                                 on the 1.728 grid
core width, west area and slices                                 506.79
================================================================ ===================

The core is 506.79 x 202.50 um (2.50:1) and the die 508.95 x 204.66 um,
104,162 um2 against the goal of 110,000 um2. The top's own cells, with 10%
growth, take 21% of the area that the slices, their halos and the macros leave,
against the stage's limit of 70%. Utilization at sign-off is 65.0%, with the
slices counted as macros.

The slices stand in a row along the south edge in R0, each directly above the
pins of its cluster. Coprocessor port P is on the north edge above slice P,
``clk`` is at the middle of the north edge, and AHB-Lite, ``rst_n`` and scan
are on the west edge. Signals use M1 to M7, and M8 and M9 carry the supply
mesh.

===================== ======== ======== ==========================================
pins                  count    layer    edge and span
===================== ======== ======== ==========================================
``cl0_`` to ``cl3_``  796      M5       south, 199 under each slice, x = 116.2 to
                                        495.4
``cp0_`` to ``cp3_``  912      M5       north, 228 above each slice, x = 103.7 to
                                        436.5
``clk``               1        M5       north, x = 254.5
AHB-Lite, ``rst_n``   87       M4       west, y = 176.2 to 202.6
scan                  433      M4       west, ``scan_in`` at y = 145.1 to 202.5,
                                        ``scan_out`` at 2.1 to 106.6
===================== ======== ======== ==========================================

========================= ========================================== ==================== ============
block                     instance                                   lower left corner    orientation
========================= ========================================== ==================== ============
slice N, N = 0 to 3       ``u_sliceN``                               (103.68 (N + 1),     R0
                                                                     4.32)
atomic address table      ``u_atomic.u_order.u_table.u_macro``       (59.508, 1.104)      R0
atomic store, low half    ``u_atomic.u_issue.u_store_low.u_macro``   (73.872, 1.104)      R0
atomic store, high half   ``u_atomic.u_issue.u_store_high.u_macro``  (88.236, 1.104)      R0
========================= ========================================== ==================== ============

The west area holds ``crf_regs``, ``crf_reset``, the scan fan-out and
``crf_atomic``. The three 64x64 macros stand in a row on the south edge of the
west area, next to slice 0, 6 um apart. Their pins lie on the west edge of the
LEF, so each faces an open channel to its west. The store's high half stands
6 um west of slice 0's halo.

The slices route only up to M6, which leaves M7, a vertical layer, as the only
top layer above them. All horizontal wires of the top must therefore run in
the strip above the slices. The request control of input stage N (its queues,
age order, credits and ``PORT_MAP`` copy) is fenced in the strip right above
the opcode pins of slice N, which holds the port lookup there as well. The
request allocator is fenced halfway between the opcode pins of slices 0 and 3,
together with the atomic unit's share counters, which a take updates and the
allocator reads in the next cycle. The fences stand at the foot of the strip,
14 um high, each sized so that its cells fill about 45% of it.

===================== ======================== ========== ===========
fence                 x (um, run r31)          cells      cell area
===================== ======================== ========== ===========
request control 0     172.37 to 187.87         612        98.0 um2
request control 1     275.99 to 291.60         626        98.4 um2
request control 2     379.67 to 395.28         619        98.4 um2
request control 3     483.30 to 498.96         623        98.9 um2
request allocator     324.49 to 346.79         1,016      140.8 um2
===================== ======================== ========== ===========

The data entries, the output stages, the response side and the atomic unit's
other logic are placed by the tools. No cells stand beside the slices, so the
channels between them carry only wires, among them the signals to the west
edge of each slice.

The strip's height was planned from the horizontal wires that cross its
centre, between slices 1 and 2.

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
about 3,400 um2 as SDFHx1, a fifth of the strip. The global route of the
placed top counted 1,540 wires across the centre of the 51.30 um from the
slices' edge to the core's, on 3,201 horizontal tracks (48%), with no
overflow (run r16). The global route of run r30, whose top r31 keeps, had no
overflow either.

Clock trees
~~~~~~~~~~~

Both levels build their trees from SLVT ``BUFx4``, ``BUFx8``, ``BUFx12``,
``INVx4`` and ``INVx8``, with ``BUFx12`` at the root and at the leaves. Each
clock gate drives at most 16 flops directly, with no tree below it, and a gate
with more flops is split into clones over groups of neighbouring flops. The
gates are sinks of one tree and the ungated flops of another, forked from the
same root. Each register file hangs on the register tree beside its nearest
flop, through a ``BUFx12`` of its own.

=============================== ======================= =======================
tree                            slice (run r22)         top (run r23)
=============================== ======================= =======================
clock gates                     463, 132 clones         401, 1,001 clones
flops on the tree               7,229                   14,690
register clusters               20 flops within 30 um   30 flops within 40 um
tree cells                      176                     378
=============================== ======================= =======================

The slice is one tree from its clock pin, with its two root buffers placed
beside the pin. It gives these figures at SS on its own extracted wires, from
its clock pin with the ``BUFx4`` driving cell of its constraints::

   Clock: 7229 flops at 146.4 to 211.5 ps, 4 macro clock pins at 192.8 to 201.4 ps, insertion at most 211.5 ps, spread 65.1 ps, clock pin slew at most 64.1 ps (slow corner, late)

That is within the slice's budget of 220 ps by 8.5 ps (run r30). Inside the
top, where a ``BUFx12`` of the trunk drives the slice's pin, the same tree
takes 139 to 204 ps after its pin. The trunk reaches the pins of slices 3 and
2 at 258.1 and 261.0 ps and those of slices 0 and 1 at 267.9 and 268.5 ps at
SS (flat timing of run r31).

At the top one tree over the whole core does not work, because the slices fill
the core between the strip and the port band and the builder's branch points
fall on them (run r21). The top's sinks are therefore split into six clock
regions, each with a tree of its own, and a trunk of repeaters joins the
regions and the slices to the clock pin.

================ ========================== =================== ==================
region           box (x, y in um)           part                sinks (run r31)
================ ========================== =================== ==================
0                0 to 127, 152 to 205       strip, west         174
1                127 to 254, 152 to 205     strip               821
2                254 to 381, 152 to 205     strip               1,093
3                381 to 509, 152 to 205     strip, east         408
4                0 to 103, 76 to 152        west area, north    527
5                0 to 103, 0 to 76          west area, south    268
================ ========================== =================== ==================

The sinks are clock gates and ungated flops, each taken by the region that
holds it, and each region's sinks hang on a ``BUFx12`` at their centre. The
trunk starts at a ``BUFx12`` beside the ``clk`` pin, at the middle of the
north edge, and runs one branch to each region buffer and one to the slices,
along the rows below the pin, with a ``BUFx12`` repeater every 60 um at most.
The slices' branch ends in a binary tree with a buffer beside each slice's
clock pin.

The trunk then balances the branches at SS on the mean late arrival of each
branch's flops, counting a slice as its pin arrival plus the middle of the
clock tree path of its Liberty view. The mean is balanced rather than the
middle of the range, because a region's gated flops come a gate's delay after
its ungated ones and outnumber them four to one or more. Before balancing, the
branches' means ran from 267 to 417 ps. The trunk gave every earlier branch
``BUFx4`` delay buffers at its start, 28 of them in all at 22.2 ps each,
against a target of 417.1 ps, with 6.1 ps of error at most. That left the
regions' flops at 371 to 440 ps, with their means within 12 ps of each other
(the tree stage of run r30, which r31 keeps).

No register is clocked late on purpose by the tree stage. The top's region 5,
however, is clocked later by the clock ECO on the routed top (run r31). Its
registers, the atomic unit's order table among them, were the top's earliest
at 369.8 ps at SS in run r30, and against the slices' latest flops at 472.8 ps
they left 103.0 ps of skew across both levels. The ECO resizes the region's first trunk
repeater from ``BUFx12`` to ``BUFx4``, which moves the whole region by
15.7 ps, its three register files included, and keeps the skew among its
registers. The region's earliest register then arrives at 385.5 ps.

After routing, flat timing of both levels' final data gave the following
insertion, counted from the ``clk`` port with its ``BUFx4`` driving cell and
the 5% late derate (run r31).

=============================== ==================== ==================== ==================
clock pins                      SS                   FF                   count
=============================== ==================== ==================== ==================
top's flops                     379.3 to 461.3 ps    247.8 to 299.0 ps    14,690
top's register files            412.0 to 414.7 ps    269.3 to 271.9 ps    9
slices 0 and 1                  406.8 to 472.6 ps    272.5 to 320.8 ps    14,482
slices 2 and 3                  396.7 to 464.9 ps    265.7 to 316.0 ps    14,482
all                             379.3 to 472.6 ps    247.8 to 320.8 ps    43,663
skew                            93.3 ps              73.0 ps
=============================== ==================== ==================== ==================

Insertion is 122.4 ps inside its limit at SS, and skew 6.7 ps inside its limit.
The slices span 396.7 to 472.6 ps, which is the slice's own spread of about
65 ps and about 10 ps by which the trunk clocks slices 0 and 1 after slice 3.
Since the clock ECO moved region 5, the top's earliest flops are the register
slave's ``PORT_MAP`` registers at 379.3 ps, 17.4 ps before the earliest slice
flops, and the latest pins are still slice 1's overflow table. The mean
arrival at the top's own registers, from which the port budgets count, is
401.0 ps at SS and 260.6 ps at FF in sign-off (run r31).

Scan, clock gating and power
----------------------------

All flops are scan flops. The ASAP7 scan flop ``SDFH`` has only a QN output, and
a chain inverts at each flop. Chains hold at most 300 flops and stay within
their level, and the flow stitches them by location after placement. In the RTL,
``scan_out`` is tied to 0 and ``scan_in`` is unused. All chains of both levels
are brought out on the top's west edge.

The plan counted about 28 chains in a slice and 42 at the top. The ports give
the slice 40 chains and the top 56, because the trial synthesis found more
flops than planned. The flow uses all of them and keeps the chains of a
level equal in length to within one flop. The chains as built are as follows.

======= ========= ================== ================= =================== ========
level   chains    flops              flops per chain   flops at 300 each   run
======= ========= ================== ================= =================== ========
slice   40        7,229              180 or 181        12,000              r30
top     56        14,690             262 or 263        16,800              r31
======= ========= ================== ================= =================== ========

The top's chains leave room for about 2,100 more flops. The flow stops before
it stitches a chain that is too long.

Register banks with a common enable, such as the entries of the input and
crossbar buffers and the rows of the overflow tables, are clock gated through
the wrapper ``crf_clock_gate``, with ``test_enable`` connected to ``scan_en``.
Single registers are not gated. In shift mode all gates are open and the
shift clock reaches all flops.

Static IR drop is limited to 3% on each rail, counted from the bumps to any
cell. The M8 and M9 mesh of the top feeds the M6 straps of the slices through
M7, and the straps and rails inside a slice carry the current on to its cells.
The two drops are in series and add, and the limit is shared out between the
levels.

=========== ========== ============================================== =====================
level       IR drop    measured                                       as built, worst rail
=========== ========== ============================================== =====================
slice       1%         from the M6 straps of the slice to its cells   0.44% (run r30)
top         2%         from the top's M9 pins to the cells of the     1.06% (run r31)
                       top and the slice straps
=========== ========== ============================================== =====================

Both levels are within their shares. The drop from the bumps to the top's M9
pins belongs to the chip's grid and is not in either figure.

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
``dut.u_slice0``. The limits plan the cells at twice the estimates (42,000 per
slice, 84,000 at the top, see the trial synthesis), hold the IR drop to the
shares above, and hold the slices to M6 and the top to M7. The top's workload
run prints ``FIGURE requests_per_ns``, the requests accepted on all four cluster
links per nanosecond over its measured window, and the limit is 3.6 or more.
Because 3.6 is the peak itself, the window tolerates only a handful of lost
cycles.

The command does not measure everything. Scripts of the project cover the
scan shift through all chains, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels (setup at SS,
hold at SS and at FF, insertion delay and skew), the SLVT share of at most 35% of the cells, and the two
correlation results of the flow on the final run: estimated wire capacitance
before detailed routing within 5% of extracted in total and within 20% for 90%
of the nets longer than 20 um, and no endpoint that met its stage margin after
placement or clock tree synthesis missing setup by more than 10 ps after
extraction.

Trial synthesis
---------------

The slice was synthesized with Yosys at both ends of the allowed range of
``ENTRIES``, mapped to the ASAP7 RVT cells at the slow corner. The project
flow's own synthesis, which maps for delay in LVT and RVT at the slow corner,
was also run on the slice at ``ENTRIES`` = 128.

=================================================== =========== ======== ========
synthesis of the slice                              ``ENTRIES`` cells    flops
=================================================== =========== ======== ========
Yosys, RVT, slow corner                             128         30,335   8,882
Yosys, RVT, slow corner                             96          23,407   7,089
project flow, LVT and RVT mapped for delay, SS      128         44,365   8,885
plan                                                128         21,000   8,400
=================================================== =========== ======== ========

``ENTRIES`` is therefore set to 96, the value nearest the estimate of 21,000
cells. Full rate then holds for coprocessor latencies up to 85 cycles, and the
overflow table has 32 entries. At the same size, the flow's mapping for delay
gives about 1.46 times the cells of the RVT trial.

The top's own logic was synthesized with the slices as black boxes.

=================================================== ============== ========
synthesis of the top's own logic                    cells          flops
=================================================== ============== ========
all but the atomic unit                             25,326         10,707
atomic unit ``crf_atomic``                          about 16,300   3,539
total                                               about 41,600   14,246
plan                                                17,000         12,000
=================================================== ============== ========

The plan's estimates were low. A slice at ``ENTRIES`` = 96 has 23,407 cells
against the 21,000 estimated, and the top's own logic about 41,600 against
17,000. The atomic unit alone is nearly as large as the whole top was thought
to be. The RTL was neither padded nor cut to meet the estimates.

At RTL freeze the top's estimate was corrected to 42,000 cells, the
area-driven count of the built top in the trial synthesis above (about 41,600,
with the 8-entry input and response buffers that the first estimate left out).
The trial's counts stay the basis of both estimates. The locked limits plan
42,000 cells for a slice and 84,000 for the top, twice the estimates, and the
sign-off size check allows a synthesized netlist of 1.5 times that, 63,000
and 126,000 cells. Both levels are within it, and the slice also in the flow's
mapping at ``ENTRIES`` = 128. Nothing was added to the design to reach a size.

The outlines joined the limits at RTL freeze as goals on the die area: at
most 14,100 um2 for the slice (1.6:1 at 54%, 13,782.5 um2 as built) and at
most 110,000 um2 for the top (the slice row, a crossbar strip of at most
55 um and the west area at 2.5:1, 104,162 um2 as built).

The S2 path of 715 ps in the timing plan is an estimate still. The first
figure from a placed slice will come from the placement reports of the flow.

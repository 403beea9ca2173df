Cabourg-CRF interface
=====================

Cabourg-CRF sits between the four engine clusters and the four lookup
coprocessors of one processing complex. You see it through four cluster links,
four coprocessor ports, an AHB-Lite register slave, the scan ports, ``clk`` and
``rst_n``. Every figure that a testbench needs to check the block is given
here once.

Clock and reset
---------------

All ports belong to the one clock ``clk`` (1111 ps in functional mode, 10 ns in
scan shift mode). Every input is sampled and every output is driven on the
rising edge. There is no other clock and no crossing.

``rst_n`` is active low and synchronous, and must stay low for at least three
cycles (three edges must sample it low). The fabric's reset pipeline delays
both edges of the reset by up to three cycles, and a shorter pulse would leave
the fabric's outputs driven in cycles 1 and 2 after reset. The cluster link logic of the engine
clusters and the coprocessors' port logic are reset by the same ``rst_n`` in the
same cycles, so the fabric and its neighbours form one reset domain. Count the
cycles after reset as follows. Edge E0 is the first rising edge of ``clk`` at
which ``rst_n`` is sampled high, and cycle k is the cycle that follows edge
E(k-1).

* The register slave leaves reset at E0. An AHB-Lite transfer whose address
  phase is in cycle 1 is answered.
* The rest of the fabric leaves reset at E3: its first state change happens at
  that edge, and its outputs can change from cycle 4 on.
* From the cycle after the first edge that samples ``rst_n`` low, through
  cycle 3 after reset, the fabric drives no valid and returns no credit, so none
  of its ports accepts a transfer. In the cycle in which ``rst_n`` first falls,
  before any edge has sampled it, the fabric's registered outputs still show
  the values of the cycle before. A transfer or credit in that cycle is dropped
  on both sides, because both sides sample ``rst_n`` low at the same edge.
* Every receiver, the fabric and its neighbours alike, returns its first credit
  in cycle 4 or later, and every sender's credit counter counts from cycle 4 on.
  The fabric's own receivers return their first credit in cycle 4 exactly,
  unless ``CONTROL`` holds it.
* A reset drops every transfer in flight on both sides of every link. No
  response to a request from before a reset arrives after it.

A reset in the middle of traffic therefore leaves the fabric empty: every entry
is free, every buffer is empty, every credit counter is zero, and the sticky
error bits, the control register, the port map and the counters return to their
reset values.

Links and credits
-----------------

Every link is a valid bus with credit return, after the credit flow control
principle of the thesis on radiation-hardened gigabit Ethernet switching
(chapter 3, credit-based flow control).

* The sender holds a counter of credits, zero after reset. It adds one for each
  cycle in which ``credit`` is high and takes one away for each cycle in which it
  drives ``valid``.
* The sender drives ``valid`` high for one cycle per transfer, and only while its
  counter is above zero. The data bits are meaningful only when ``valid`` is high.
* The receiver drives ``credit`` high for one cycle for each buffer entry that
  frees, at most one credit per cycle. After reset it returns its whole buffer
  depth, one credit per cycle, from cycle 4 on.
* A receiver never returns more credits than its buffer depth. A neighbour's
  buffer may hold 1 to 31 entries, which is the most that the fabric's credit
  counters hold.

The fabric's own buffer depths, and so the credits that it returns after reset,
are:

============================== ====================== =======
link                           receiver               credits
============================== ====================== =======
cluster request                fabric, each cluster   8
coprocessor response           fabric, each port      8
cluster response               engine cluster         1 to 31
coprocessor request            coprocessor            1 to 31
============================== ====================== =======

Ports of ``crf_top``
--------------------

In the names below, ``N`` stands for the cluster number 0 to 3 and ``P`` for
the coprocessor port number 0 to 3.

=========================== ===== ===== ==================================================
port                        dir   bits  meaning
=========================== ===== ===== ==================================================
``clk``                     in    1     fabric clock
``rst_n``                   in    1     synchronous reset, active low (HRESETn)
``clN_req_valid``           in    1     request from cluster N
``clN_req_data``            in    128   request, format below
``clN_req_credit``          out   1     one request buffer entry of cluster N freed
``clN_rsp_valid``           out   1     response to cluster N
``clN_rsp_group``           out   3     thread group of the response
``clN_rsp_data``            out   64    response data
``clN_rsp_credit``          in    1     one response buffer entry of cluster N freed
``cpP_req_valid``           out   1     request to coprocessor P
``cpP_req_tag``             out   16    coprocessor tag, format below
``cpP_req_data``            out   128   the request as the cluster sent it
``cpP_req_credit``          in    1     one request buffer entry of coprocessor P freed
``cpP_rsp_valid``           in    1     response from coprocessor P
``cpP_rsp_tag``             in    16    the tag of the request that it answers
``cpP_rsp_data``            in    64    response data
``cpP_rsp_credit``          out   1     one response buffer entry of port P freed
``ahb_hsel``                in    1     AHB-Lite slave select
``ahb_haddr``               in    12    byte address
``ahb_htrans``              in    2     transfer type
``ahb_hwrite``              in    1     write
``ahb_hsize``               in    3     transfer size
``ahb_hwdata``              in    32    write data
``ahb_hready``              in    1     previous transfer done, from the bus
``ahb_hreadyout``           out   1     this slave's ready
``ahb_hresp``               out   1     response, 1 for ERROR
``ahb_hrdata``              out   32    read data
``scan_en``                 in    1     scan shift enable, 0 in functional mode
``scan_in``                 in    216   scan chain inputs, 40 for each slice, then 56 of the top
``scan_out``                out   216   scan chain outputs, in the same order
=========================== ===== ===== ==================================================

Scan bits 40N to 40N+39 belong to the slice behind cluster N, and bits 160 to
215 to the top's own chains. ``scan_en`` must be 0 whenever ``clk`` runs at the
functional period.

Request format
--------------

================ ======== =====================================================
field            bits     use
================ ======== =====================================================
flow key         127:80   requests with the same key are kept in order
opcode           79:72    bit 7 marks an atomic, bits 3:0 select the port
thread group     71:69    responses retire in order within the group
operand          68:0     passed through; bits 63:32 are an atomic's address
================ ======== =====================================================

The fabric forwards the 128 bits to the coprocessor unchanged. The coprocessor
port of a request is ``PORT_MAP`` field ``opcode[3:0]``, read when the request
leaves its slice.

Coprocessor tag
---------------

================= ======== ====================================================
field             bits     value
================= ======== ====================================================
atomic            15       opcode bit 7 of the request
atomic index      14:9     the atomic unit's store index, 0 for other requests
slice             8:7      the cluster number N
slice entry       6:0      the slice's in-flight entry
================= ======== ====================================================

A coprocessor returns the tag of a request with its response and may answer its
requests in any order. It must answer every request exactly once.

Keys and addresses
------------------

The fabric compares keys and addresses by their CRC-32, computed with the
Ethernet generator polynomial as the frame check sequence is (thesis on an
Ethernet MAC IP soft core for SoC, section 2.2, the frame check sequence). That is
the reflected CRC with polynomial 0x04C11DB7, initial value 0xFFFFFFFF and a
final inversion, the value that zlib's ``crc32`` gives:

* key hash: the CRC-32 of the six bytes ``key[7:0]``, ``key[15:8]``, ...,
  ``key[47:40]``, in that order;
* address hash: the CRC-32 of the four bytes ``address[7:0]`` to
  ``address[31:24]``.

Two keys with the same hash are treated as one key, and so are two addresses
with the same hash. That can only add ordering. A slice uses hash bits 6:0 as
the key table set and bits 31:7 as the tag. The atomic unit uses bits 5:0 as its
set and bits 31:6 as its tag.

Ordering rules
--------------

These are the rules that you can check at the pins, and the outcome wherever two
requests can meet on one key, one address or one resource.

1. **Key order within a cluster.** Let A and B be requests accepted on the same
   cluster link, A first, with the same key hash. B is sent on a coprocessor
   port only after A's response has been accepted on a coprocessor port, and at
   least 3 cycles after it. So requests of one cluster with one key reach the
   coprocessors in arrival order, one at a time.
2. **Keys across clusters.** Requests of different clusters are not ordered
   against each other, whatever their keys. The order is free.
3. **Atomic exclusion.** Let A and B be atomics, from any clusters, whose
   addresses have the same address hash. They are never at the coprocessors at
   the same time: the later one is sent only after the earlier one's response
   has been accepted. Between clusters, which of the two goes first is free; it
   is the order of their arrival at the atomic unit. Within one cluster, rule 1
   applies as well, so two atomics with the same key keep their order.
4. **Retirement.** Each cluster gets exactly one response for each request that
   it sent. Within one thread group of one cluster, responses come out in the
   order in which the requests were accepted. Between groups the order is free.
   ``clN_rsp_data`` is the data of the coprocessor response.
5. **Shared resources.** Requests of different clusters that want the same
   coprocessor port in one cycle, and atomics that want the atomic unit, are
   served round robin. Which goes first is free. No request is starved, and
   Waiting at the top below bounds every wait there in cycles.
6. **Bad responses.** An entry is in flight from the cycle in which its
   request leaves the slice until its response has been processed. The slice
   judges a response in the cycle in which it processes it, 4 cycles after the
   coprocessor port at the earliest. A coprocessor response whose slice entry
   is not in flight is dropped, and ``ERROR`` bit N of its slice is set. An
   atomic response whose atomic index is not in flight sets ``ERROR`` bit 4,
   does not release any atomic, and still goes to its slice.

Latency
-------

The request path of a slice has five register stages, and the top adds two. A
request that is valid on ``clN_req_data`` in cycle n is sent on its
coprocessor port in cycle n + 7 when all of the following hold. Each condition
is read at the pins.

#. The request is not an atomic.
#. Its key is free: the last earlier request of that cluster with the same key
   hash, if there is one, retired on ``clN_rsp_valid`` in cycle n + 5 or
   earlier.
#. The cluster's slice has room for the request:

   * a free entry: fewer than ``ENTRIES`` (96) requests of that cluster
     accepted before cycle n are unretired in cycle n + 3,
   * fewer than 14 requests of the request's thread group from that cluster
     were accepted before cycle n and had not retired before cycle n, and no
     earlier request of its thread group from that cluster is waiting for a
     reorder slot,
   * and the key table has room for its key and for the key of every earlier
     request of that cluster still in the slice, atomics included: a free way
     of its set or a free overflow entry (Request pipeline).
#. Every ordinary request of that cluster accepted before cycle n has been
   sent by cycle n + 6, except one that found its key in flight, whose
   predecessor on its key had no response accepted on a coprocessor port
   before the cycle in which it was accepted itself.
#. At the end of cycle n + 1, fewer than 8 ordinary requests of that cluster
   accepted before cycle n are unsent, not counting one whose predecessor on
   its key had no response accepted by then.
#. Its port has a credit in cycle n + 7 (Waiting at the top), and no request
   of another cluster or of the atomic unit is sent on that port in that
   cycle.

A request that meets conditions 1 to 5 arrives at its input stage marked, and
its start cycle under rule 5 is n + 7 whether or not condition 6 holds.

Condition 2 is read from the cluster link because a key stays in flight until
its slice has processed the response, and a response reaches its slice later
than two cycles after the port when other responses to the same slice queue at
the top. A response is processed at least three cycles before it retires.

The key table of condition 3 has two ways in each set (hash bits 6:0) and 32
overflow entries. At the pins, a key that arrives while two others of its set
are in flight takes an overflow entry and keeps it while it stays in flight,
and it stays in flight at most until its last request retires.

Condition 4 bounds how long a late request holds back the later ones of its
cluster. The slice passes its new requests in order, so an earlier request
that is still in the slice in cycle n + 2 delays the request of cycle n, and
such an earlier request cannot be sent before cycle n + 7. A request that
missed its own cycle n + 7 and is sent in cycle s thus takes the cover from
the requests of its cluster accepted before cycle s - 6. The rule covers the
cluster again from the first request accepted in cycle s - 6 or later.

Conditions 3 and 5 name the waits in the slice that the top cannot shorten. A
request whose thread group has no free reorder slot waits in the slice for one
(Waiting requests). The slice sends an ordinary request to the top only with
one of its 8 top link credits, and the top returns a credit when its input
stage passes a request. Requests that wait at the top for a port without
credits keep their credits, and a cluster that sends in every cycle has up to 5
more on their way to the top.

Requests that wait in the slice for a free cycle, atomics among them (see
below), never delay a covered request, and no atomic or waiting request takes
the cycle of a marked arrival at the top (Waiting at the top).

A response accepted on a coprocessor port in cycle m can retire on its cluster
link in cycle m + 7 at the earliest.

Waiting requests
----------------

Three kinds of request leave a slice in a cycle that no new request takes: a
request released by its predecessor's response, a request that waited for a
reorder slot, and every atomic. Among them, atomics and the other two kinds take
turns. An atomic takes part only while the slice holds an atomic credit, so an
atomic that waits for an atomic credit never holds back an ordinary request.
Each kind leaves in the order in which it became ready.

A request waits for a reorder slot when, in its S2 (cycle n + 2), its thread
group holds 16 slots or has a waiting request. A group's waiting requests take
freed slots in order, at most one every second cycle, so a group that retires
one response per cycle can have free slots and waiting requests at once.

A waiting request at the head of its kind is passed by new requests for a
bounded time. The slice counts the cycles in which a new request leaves while
that request holds the credit that it needs. After 256 such cycles the slice
stops returning request credits to its cluster, as ``CONTROL`` bit N does, until
the waiting request has left. While the hold lasts, the waiting request also
goes ahead of new requests that are not covered by the latency above, because
they arrived while earlier new requests were still waiting to leave. The
credits that the slice owes are returned, one per cycle, once the waiting
request has left. The cluster sees this as a pause on ``clN_req_credit``. A
waiting request at the head of its kind therefore leaves within 300 cycles in
which the top link has a credit of its class, however the cluster sends.

Waiting at the top
------------------

The top holds an input stage for each cluster. It keeps the requests that the
slice has sent and passes at most one of them per cycle, an ordinary request to
its coprocessor port or an atomic to the atomic unit. The terms below are
those of the bounds that you can check at the pins.

* A request is *sent* in the cycle in which it is valid on
  ``cpP_req_valid``. An atomic is taken by the atomic unit first, which the
  pins do not show, and is sent on its port later.
* A pulse on ``cpP_req_credit`` in cycle k can carry a request sent in cycle
  k + 3 or later. Port P *has a credit* in cycle j when the pulses of the
  cycles up to j - 3 outnumber the requests sent on P before cycle j.
* A request reaches its input stage in the cycle in which its slice sends it.
  Its *start cycle* is two cycles later, the first cycle in which it can be
  sent.
* An arrival at the input stage is *marked* when its cluster drove an ordinary
  request on ``clN_req_valid`` five cycles before it. A request that meets
  conditions 1 to 5 of the Latency rule always arrives marked.

============================================== ==================================================
request                                        start cycle
============================================== ==================================================
meets conditions 1 to 5 of the Latency rule    n + 7, also when it then misses that cycle
released, waited for a reorder slot, or waited two cycles after its slice sends it, never before
in the slice behind another new request        n + 7. The pins do not show it.
atomic                                         none at a port. Its take is bounded below.
============================================== ==================================================

In every cycle the input stage passes the first of these that it holds:

#. The request that arrives in the cycle, if its port has a credit. A marked
   arrival always goes first. An arrival that is not marked goes first unless
   the stage holds its cluster's credits (below), and otherwise waits from the
   next cycle on. The arrival goes ahead of every waiting request of the stage,
   those of its own port included.
#. Its oldest atomic, on its turn as the specification gives it (Crossbar
   and allocators). The atomic never goes in a cycle in which a marked
   arrival can come, nor in a cycle in which an ordinary request arrives,
   unless that arrival is not marked and the stage holds its cluster's
   credits. This holds whether or not the arrival's port has a credit. If
   another stage's atomic is taken instead, the stage passes a waiting
   request in the same cycle, unless the atomic has waited 32 cycles in which
   the atomic unit could take it, when the stage offers it alone.
#. The oldest waiting request of one port, the port that has a credit and
   that the stage has served least recently. The stage keeps asking for that
   port until the port grants it.

A stage that loses its port to another source passes nothing in that cycle.
No waiting request and no atomic takes the cycle of a marked arrival, so the
Latency rule holds at every input stage.

A waiting request is passed by arrivals for a bounded time. The stage counts
the cycles in which an arrival or an atomic goes ahead of the oldest waiting
request of a port that has a credit. After 8 such cycles the fabric stops
returning request credits to the cluster, as ``CONTROL`` bit N does, and the
stage passes no atomic that has waited less than 32 cycles, until it has sent
a waiting request of that port. It does the same after 16 cycles in which the
atomic unit could take the stage's oldest atomic but did not, until that
atomic is taken. Those cycles include the marked cycles and the cycles of the
stage's own arrivals. While the credits are held, only marked arrivals go
ahead of waiting requests. The cluster sees a pause on ``clN_req_credit``, and
the credits owed are returned one per cycle afterwards.

A pause for a port lasts until that port has a credit again and the waiting
request is sent. It has no bound in cycles while the port has no credit, and
it holds back the cluster's requests for every other port as well. A pause for an
atomic lasts until the atomic is taken, which has no bound in cycles while
the atomic unit is not ready.

Rule 5 counts in cycles. Every cycle from the start cycle on in which the
request's port has a credit and the request is not sent counts, whatever
happens in it: the port sends another source's request, the request's own
stage passes another request of its cluster to another port or an atomic to
the atomic unit, or nothing is sent.

* A request is sent within 158 counted cycles, plus 158 for each request of
  its cluster that its port sends between its start cycle and its own send.
  This holds for a request that has missed its cycle n + 7 as well, counted
  from n + 7.
* The atomic unit takes the oldest atomic of an input stage within 50 cycles
  in which it can take one: it is ready, the slice's share of atomic indices
  is not used up, and it took no atomic in the cycle before. ``ATOMIC_COUNT``
  counts the takes. An atomic that the unit has issued waits at its port for
  at most four grants to input stages once the port has a credit.

Throughput
----------

Each slice accepts one request and retires one response per cycle as long as
the entry life fits within the slice's in-flight entries and no thread group
needs more than its 16 reorder slots, which at a coprocessor latency of 85
cycles holds when the eight groups are used in turn. The entry life is the
coprocessor latency at the pins plus 11 cycles of the fabric's own pipeline,
plus any queueing at the crossbar. The specification gives the largest
coprocessor latency at which full rate holds.

The credit holds of Waiting at the top lower a cluster's acceptance rate when
its waiting requests or atomics are passed. The design review's bench, whose
slices are models, estimates the cost at 3.6% for one cluster at full rate
with 2% atomics and at 7% for each of four clusters at full load.

Slice ports
-----------

``crf_slice`` is placed four times inside ``crf_top``. Its ports are listed here
for integration. ``rst_n`` of a slice is the top's reset after two register
stages.

=========================== ===== ===== ==================================================
port                        dir   bits  meaning
=========================== ===== ===== ==================================================
``clk``                     in    1     fabric clock
``rst_n``                   in    1     pipelined reset from the top, active low
``cl_req_valid``            in    1     cluster request link
``cl_req_data``             in    128
``cl_req_credit``           out   1
``cl_rsp_valid``            out   1     cluster response link
``cl_rsp_group``            out   3
``cl_rsp_data``             out   64
``cl_rsp_credit``           in    1
``tl_req_valid``            out   1     request to the top
``tl_req_id``               out   7     slice entry, becomes tag bits 6:0
``tl_req_data``             out   128
``tl_req_credit``           in    1     ordinary request buffer credit (8)
``tl_atomic_credit``        in    1     atomic queue credit (2)
``tl_rsp_valid``            in    1     response from the top, taken every cycle
``tl_rsp_id``               in    7
``tl_rsp_data``             in    64
``cfg_quiesce``             in    1     hold back request credits to the cluster
``evt_accept``              out   1     a request was accepted
``evt_retire``              out   1     a response was retired
``evt_park``                out   1     a request found its key in flight
``evt_stall``               out   1     S1 stalled this cycle
``evt_rsp_error``           out   1     a response named an entry not in flight
``evt_idle``                out   1     level: the slice holds no request or response
``scan_en``                 in    1
``scan_in``                 in    40
``scan_out``                out   40
=========================== ===== ===== ==================================================

The slice sends an atomic (``tl_req_data[79]`` set) only with an atomic credit,
and any other request only with a request credit. Both counters start at zero.
The top returns 8 request credits and 2 atomic credits after reset. The slice
takes a response on ``tl_rsp_valid`` in every cycle, without credit.

AHB-Lite register slave
-----------------------

The slave follows AMBA 3 AHB-Lite. It answers an IDLE or BUSY transfer, and
every transfer while ``ahb_hsel`` is low, with OKAY and no wait state. A NONSEQ
or SEQ transfer gets a two-cycle ERROR response when its size is not a word
(``ahb_hsize`` other than 2), when ``ahb_haddr[1:0]`` is not 0, or when its
address is not in the map below. Every other transfer completes with OKAY in
one data phase, with no wait state. A write to a read-only register is ignored
and answered with OKAY. A read returns the register's value at the end of
its address phase. That value includes the write of the transfer before,
whose data phase is that address phase, but not an event counted at the edge
that ends it.

=========== ================= ====== ============ ==========================================
offset      register          access reset        contents
=========== ================= ====== ============ ==========================================
0x000       ``ID``            RO     0x43524601   identification
0x004       ``CONTROL``       RW     0x00000000   bits 3:0, quiesce slice N
0x008       ``STATUS``        RO     0x0000001F   bits 3:0, slice N idle; bit 4, atomic unit idle
0x00C       ``ERROR``         W1C    0x00000000   bits 3:0, bad response to slice N; bit 4, bad atomic index
0x010       ``PORT_MAP``      RW     0xE4E4E4E4   bits 2i+1:2i, port of opcode[3:0] = i
0x020+4N    ``ACCEPT_COUNT``  RC     0            requests accepted on cluster link N
0x030+4N    ``RETIRE_COUNT``  RC     0            responses retired on cluster link N
0x040+4N    ``PARK_COUNT``    RC     0            requests of cluster N that found their key in flight (a
                                                  request whose S2 meets the release of its key's last
                                                  request is not counted)
0x050+4N    ``STALL_COUNT``   RC     0            cycles in which a request waited in S1 of slice N (no
                                                  free entry, or S2 stalled)
0x060+4P    ``ISSUE_COUNT``   RC     0            requests sent on coprocessor port P
0x070       ``ATOMIC_COUNT``  RC     0            atomics taken by the atomic unit
0x074       ``ATOMIC_WAIT``   RC     0            atomics that found their address in flight
=========== ================= ====== ============ ==========================================

Bits that the table does not list read 0, and writes to them are ignored. RC
marks a 32-bit counter that wraps, that any write clears and that reads leave
unchanged. W1C bits are cleared by writing 1.

An event shows first in the read whose address phase is in the cycle below,
counted from the event at the pins. Events that the pins do not show are
timed from the request when no other request waits ahead of it.

=================== ==================================================== ======================
register            event at the pins, in cycle k                        first read that shows it
=================== ==================================================== ======================
``ACCEPT_COUNT``    ``clN_req_valid``                                    k + 3
``RETIRE_COUNT``    ``clN_rsp_valid``                                    k + 2
``PARK_COUNT``      ``clN_req_valid`` of the parked request              k + 5
``STALL_COUNT``     ``clN_req_valid`` of a request that finds S1 empty   k + 4 for its first
                    and waits there                                      cycle in S1, and one
                                                                         cycle later for each
                                                                         further cycle
``ISSUE_COUNT``     ``cpP_req_valid``                                    k + 2
``ATOMIC_COUNT``    ``clN_req_valid`` of the atomic                      k + 10
``ATOMIC_WAIT``     ``clN_req_valid`` of the atomic                      k + 12
``ERROR`` bit N     ``cpP_rsp_valid`` of the bad response                k + 7 at the earliest
``ERROR`` bit 4     ``cpP_rsp_valid`` of the bad atomic response         k + 5 at the earliest
=================== ==================================================== ======================

The pins do not show when a request that waited in the input buffer reaches S1,
nor when the atomic unit takes an atomic or finds its address in flight, so
those events cannot be timed exactly from the pins in traffic. A response
reaches its slice and the atomic unit later when others queue at the top. A
write to a counter whose data phase is in cycle w clears it of every event
that a read would show first in cycle w + 1 or earlier, and a later event is
counted.
A write of 1 to an ``ERROR`` bit whose data phase is in cycle w clears the bit
of every event that a read would show first in cycle w or earlier, and a later
event sets it.

``CONTROL`` bit N set makes slice N stop returning request credits to cluster
N. The credits that it owes are kept and returned, one per cycle, once the bit
is cleared. After a write that sets the bit, ``clN_req_credit`` can still pulse
in the first cycle after the write's data phase and not from the second on.
After a write that clears it, the owed credits start in the second cycle after
its data phase. The bit holds the 8 credits after reset in the same way, as
owed credits, so a write whose data phase is in cycle 2 holds all of them and
one in cycle 3 all but the first. The requests that the slice already holds
carry on, so after a while ``STATUS`` bit N reads 1 and the slice is empty.
Change ``PORT_MAP`` only while every slice is quiesced and idle: a change
reaches requests that leave their slice after it, and no order between a key's
requests is at risk, since rule 1 holds whatever port each request takes.

``STATUS`` bit N is 1 when slice N holds no request and no response: its
input buffer, entries, ready queues, reorder buffers and both output registers
are empty, so every request that it accepted has been retired. Seen at the
pins, a request is held from the cycle after it was valid on ``clN_req_valid``
until the cycle in which its response is valid on ``clN_rsp_valid``. The flag
passes a register in the slice and another in the slave, so bit N reads 0 in
every read whose address phase falls from the third cycle after the request
was valid up to that response, and can still read 1 in the two cycles before.
Bit 4 is 1 when the atomic unit holds no atomic.

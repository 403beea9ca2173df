Protocol models
===============

The ordering protocol of Cabourg-CRF is checked with two Murphi models before
the RTL of ``crf_order_table``, ``crf_entry_pool`` and ``crf_atomic`` is
written. ``model/crf_pipeline.m`` follows one slice cycle by cycle through S1
to S3 and R1 to R2 with all of its tables. ``model/crf_messages.m`` follows
the messages between the clusters, the slices, the top with its atomic unit,
and the coprocessors, across a reset. Both are checked with rumur at the
smallest sizes at which requests collide.

Run them with::

   make model

or ``make -f mk/model.mk model`` on its own. The checkers are generated and
compiled into ``build/model/`` (``cc -O2 -mcx16``), every run prints its
progress and its state count, and its full output, with any trace, is kept in
``build/model/NAME.log``. The target fails when a model finds an error, when a
cover property is never reached, when a run takes more than five minutes, or
when a known bad variant passes. Compiling the generated C takes about half a
minute for the pipeline model and a minute and a half for the messages model.

Pipeline model
--------------

The model holds the registers and tables that the slice's ordering depends on,
and computes every cycle from the registered state as the RTL does.

=============================== ==============================================
part                            modelled as
=============================== ==============================================
key-order table                 one set of two ways with tag and tail, read in
                                S1, and the bypass of the write in flight
live bits                       flops, read by S2 in its own cycle
overflow table                  flops, searched in S1, qualified in S2
entry pool                      free set, per-entry set and way, group, slot,
                                atomic bit, next pointer, next-valid bit and
                                the successor's atomic bit
request store                   one row per entry, written in S2, read at
                                issue
reorder buffers                 per group, slots taken in arrival order, a
                                wait list for a full group
atomic stage                    one register that holds a new ready atomic for
                                a cycle before its push
ready queues                    first (new ordinary requests), second
                                (released or late-slotted ordinary requests)
                                and atomic (every ready atomic)
issue                           any head or none in every cycle, which is the
                                send itself
response path                   R1 reads set, way, group and slot, R2 acts
=============================== ==============================================

The environment is free in every cycle: a request with any key, group and
class (ordinary or atomic) may arrive, the coprocessor may answer any request
in flight, and the issue stage may send the head of any non-empty ready queue
or none. A head that is not sent stands for a missing credit of its class, a
lost turn or the first queue's priority, so the order between the queues that
the specification gives is one of the choices and safety cannot depend on it.

The main run has one set of two ways, a one-entry overflow table, three keys,
three entries, and two thread groups of one slot. Two more runs are made from
the same file. ``crf_pipeline_one_group`` has one group of two slots, so that
responses of one group can return out of order. ``crf_pipeline_full_set`` has
four keys, four entries, one group of two slots and ordinary requests only,
because a request can only find both ways and the overflow table full with a
fourth key.

The model checks these properties:

* Ownership. Every entry is free or held in exactly the place that its state
  names (S2, a wait list, the atomic stage, a ready queue, the coprocessor, R1
  or R2), so an entry is on at most one queue or list. A free entry is nobody's
  tail or successor. A live way or overflow entry names an entry of its own
  key that has no successor, and no key has two chains.
* Chains. A parked entry has exactly one predecessor, of its own key, and
  every entry past S2 is covered by a live chain of its key. The successor's
  atomic bit kept beside the next pointer equals the successor's own bit.
* Data. The request sent for an entry is the one stored in it, with its key,
  group and class, and each group retires the coprocessor's data in the order
  in which the requests arrived.
* Credit class. The first and the second queue hold only ordinary requests,
  and the atomic stage and the atomic queue only atomics, so a request is
  always sent with a credit of its own class.
* Key order. A request is sent only when no older request with its key is in
  the slice, so a key reaches the coprocessor in order and one at a time.
* Ready lists. No two requests on the ready queues and the atomic stage share
  a key.
* Deadlock. From every state, the slice can drain completely when the
  environment cooperates (a liveness property).

Cover properties make the run fail unless it reaches each hazard: S2 appending
to the tail that R2 frees, S2 appending to an overflow chain, the stall on a
full set, requests waiting for a slot, a released atomic waiting for its slot,
the first and the second queue occupied at once, an atomic and an ordinary
request ready at once, the staged atomic joining a waiting one, and chains in
which an atomic follows an ordinary request and the reverse. A cover that a run
cannot reach at its size (the full set in the main run, two ordinary queues in
one group, the atomic hazards in a run without atomics) is excused in that run
only.

Messages model
--------------

The model holds two clusters with their slices, the top's request buffer and
atomic queue per slice, the atomic unit, two coprocessor ports and the
response side. Each step is one message. Every link keeps the sender's credit
counter and the receiver's buffer, and a transfer to a full buffer, a credit
above the buffer depth, a response to an entry or atomic index that is not in
flight, and a credit pulse to a counter in reset are errors.

A reset may happen once at any point. It drops everything in flight on both
sides. The neighbours leave reset first, the fabric three cycles later, and
only then do the receivers return their buffer depth as credits. A second
reset would only repeat the states after the first.

The run has two clusters, two ports, one key, one address, two entries per
slice, a share of one atomic index per slice, and buffers of one entry on
every link.

The model checks these properties:

* Credits. On every link the sender's credits, the buffer's occupancy and the
  credits still owed add up to the buffer depth.
* Ownership and data. An atomic index belongs to one entry of its own slice,
  and the address chain is live exactly while it holds an atomic. Requests and
  responses carry the request stored in their entry.
* Key order. A request is sent to a coprocessor only after every older
  request of its cluster with its key has been answered.
* Atomic exclusion. No two atomics to one address are at the coprocessors at
  once.
* Reset. Nothing moves while the fabric is in reset.
* Deadlock. After the reset the fabric can always drain.

Cover properties make the run fail unless an atomic waits behind another
cluster's atomic, a request waits behind an older one of its key, and both
ports hold work at once.

Results
-------

========================================== ============ ========== =========== =========
run                                        result       states     rules       time (s)
========================================== ============ ========== =========== =========
``crf_pipeline``                           no error     121,706    543,050     75
``crf_pipeline_one_group``                 no error     88,750     294,054     24
``crf_pipeline_full_set``                  no error     196,594    710,974     84
``crf_messages``                           no error     1,397,274  6,828,321   83
``crf_pipeline_next_read_in_r1``           error        2,407      5,621       1
``crf_pipeline_clear_live_on_append``      error        2,287      5,517       1
``crf_pipeline_release_class_of_self``     error        2,424      5,684       1
``crf_pipeline_late_slot_to_second``       error        8,011      17,026      1
``crf_messages_credit_before_cycle_4``     error        5          5           0
``crf_messages_coprocessor_keeps_work``    error        345        658         0
``crf_messages_release_clears_on_intake``  error        11,487     31,565      1
========================================== ============ ========== =========== =========

The full runs use two threads and the known bad variants one. Every known bad
variant fails with the error given below, as it must. Most of the time of a
pipeline run goes into the liveness proof after the states are explored.

Decisions for the RTL
---------------------

The models hold the stalls and bypasses of the plan and nothing more. Where the
plan left a choice open, the models fix it as follows. The specification and
the RTL must follow the same rules.

Key table and S1 to S2:

#. When S2 writes the key table in the cycle in which S1 reads it, the read
   data is useless. S2 then takes the whole row as the previous S2 wrote it,
   both ways, from the bypass register.
#. S2 reads the live bits from the flops in its own cycle. A live bit that R2
   clears in cycle t can be allocated by S2 in cycle t+1.
#. S1 compares the key hash with every valid overflow entry, and with the
   request in S2. When S2 holds the same key and hits or allocates an overflow
   entry in that cycle, the S1 request takes that index. The hit and its index
   are registered into S2, which qualifies them with the current valid bit,
   since R2 may have freed the entry in between.
#. S2 allocates the lowest free way, then the lowest free overflow entry, and
   clears the next-valid bit of the new entry. S1 allocates the lowest entry
   that was free at the start of the cycle, so an entry freed by R2 in cycle t
   is reused from cycle t+1.

S2 against R2:

#. When S2 hits a chain, in a way or in the overflow table, whose tail is the
   entry in R2, S2 wins. The new request is ready at once and becomes the
   tail, S2 writes no next pointer into the freed entry, and R2 leaves the live
   bit or the overflow entry set.
#. R2 reads the next pointer, the next-valid bit and the successor's atomic
   bit in the cycle in which it acts. With a successor, R2 pushes it into the
   second or the atomic queue, by that bit, if it holds a slot, and otherwise
   only marks it released. Without one, R2 clears the live bit or overflow
   entry that R1 read, unless S2 wins.
#. S2 writes the successor's atomic bit together with the next pointer when it
   appends a request. R2 never takes the class from its own entry, because a
   chain can hold atomics and ordinary requests of one key in any mix.

Ready queues and groups:

#. Any head may leave in any cycle, or none. A push in cycle t can be taken
   in cycle t+1. Key order and ownership therefore hold for the priority, the
   turns and the bounded wait of the specification, and for any other order
   between the queues.
#. A new ordinary request that is ready in S2 is pushed into the first queue.
   A new atomic that is ready in S2 is held in the atomic stage for one cycle
   and then pushed into the atomic queue.
#. The second and the atomic queue each accept a late slot and a release from
   R2 in one cycle, and the atomic queue also the staged atomic. They are
   linked in the order late slot, staged atomic, released dependent.
#. S2 takes a reorder slot only when its group's wait list is empty and a slot
   is free. Otherwise the request joins the tail of the group's wait list and
   keeps its entry and store row.
#. A free slot is handed to the first waiter of its group by separate logic
   that works from the registered counts, one cycle after the retirement that
   freed it. At most one group does this in any cycle. Handing the slot over
   at retirement in the same cycle fails: a request of the same group that
   joins the wait list in that cycle is left waiting beside a free slot.
#. A waiter is ready when it holds a slot and its predecessor has answered. If
   R2 releases an entry in the cycle in which it gets its slot, the slot logic
   pushes it, so it is pushed exactly once. The slot logic takes the queue from
   the entry's own atomic bit.

Atomic unit and links:

#. The atomic unit releases an atomic's successor when the coprocessor
   response is accepted at the top, and pushes it into the ready queue of the
   successor's own port.
#. When the atomic unit takes a new atomic to an address in the cycle in which
   the response of that address's tail is accepted, the intake wins, as S2
   does in the slice: the new atomic is ready at once and becomes the tail, and
   the release leaves the address live.
#. An atomic at the head of a slice's atomic queue waits while its slice's
   share of indices is used up. Ordinary requests and other slices' atomics
   go on.
#. Every receiver returns its first credit in cycle 4 after reset or later.

Counterexamples and tests
-------------------------

Each failure that a model found becomes a directed test of the top-level
testbench. The stage timing of a scenario depends on the RTL, so every test
sweeps the critical arrival over a window of cycles, one run per offset, and
at least one offset hits the case. Each test checks the ordering rules of the
interface at the pins, that every request gets exactly one response, and that
``ERROR`` stays 0.

``crf_pipeline_next_read_in_r1`` (design review, finding 3) fails with
"parked entry without exactly one predecessor". Request A with key K is sent.
Its response is in R1 while request B with key K is in S2. B is linked behind
A, but R2 uses the next-valid bit that R1 read before the link, frees A and
clears the live bit. B is never released.

``crf_pipeline_clear_live_on_append`` (finding 4) fails with "entry of a key
that has no chain". B with key K is in S2 in the cycle in which R2 frees A,
the tail. B becomes ready and becomes the tail, but R2 clears the live bit, so
a later C with key K misses and can be sent beside B.

``crf_pipeline_release_class_of_self`` fails with "ready entry on the queue
of the other credit class". Ordinary request A with key K is sent. Atomic B
with key K is in S2 while A's response is in R1, so B is appended behind A. R2
then takes the class from A instead of the bit beside A's next pointer and
pushes B into the second queue, from which it would leave with a request
credit.

``crf_pipeline_late_slot_to_second`` fails with the same error when the slot
logic pushes every released waiter into the second queue. Atomic B of group G
arrives while the only slot of G is still held by the answered request A, so
B waits on the list of G with its key free. A retires, and a cycle later the
slot logic gives B the slot and pushes it into the second queue.

The slot hand-over at retirement failed in an earlier version of the model
with "a group waits only while its slots are taken": the request in S2 joined
the wait list in the cycle in which retirement freed the slot and found no
waiter.

``crf_messages_release_clears_on_intake`` fails with "an address chain is live
exactly while it holds an atomic". Atomic X of cluster 0 to address A is at a
coprocessor. Its response is accepted in the cycle in which the atomic unit
takes atomic Y of cluster 1 to A. Y is ready and becomes the tail, but the
address is cleared, so a third atomic Z to A is ready at once and can be at a
coprocessor with Y.

``crf_messages_credit_before_cycle_4`` (finding 7) fails with "credit pulse
to a sender in reset". A neighbour returns a credit while the fabric is still
in reset, and the credit is lost.

``crf_messages_coprocessor_keeps_work`` (finding 8) fails with "credits and
buffers add up to the depth on every link". A coprocessor that keeps its
requests over a reset holds more than its depth once the fresh credits arrive,
and its stale responses name entries that are not in flight.

============================ ================== ====================================================================
test                         bench run          scenario at the pins
============================ ================== ====================================================================
``key_release_race``         ``test=release``   On cluster 0, send A with key K and hold A on its coprocessor.
                                                Send B with key K, then C with key K two cycles later. Answer A
                                                in a cycle swept from 8 cycles before to 4 cycles after B is valid
                                                on ``cl0_req_valid``. B must reach a port only after A's response
                                                is accepted (at least 3 cycles later), C only after B's, and A, B
                                                and C retire once each. Covers findings 3 and 4.
``full_group_slot``          ``test=group``     On cluster 0, fill thread group 2 with 16 requests of distinct
                                                keys and hold their responses. Release the oldest response so
                                                that its retirement on ``cl0_rsp_valid`` is swept over 6 cycles
                                                around the arrival of a 17th request of group 2. Repeat with the
                                                17th request keyed like a held request, whose response is
                                                released in the same window. Every request retires once, in order
                                                within group 2, and other groups keep full rate.
``mixed_class_release``      ``test=atomic``    On cluster 0, send ordinary request A with key K and hold A on its
                                                coprocessor. Send atomic B with key K, and answer A in a cycle
                                                swept from 8 cycles before to 4 cycles after B is valid on
                                                ``cl0_req_valid``. B must reach a port only after A's response is
                                                accepted, and ``ATOMIC_COUNT`` must read 1. Repeat with A atomic
                                                and B ordinary, where ``ATOMIC_COUNT`` reads 1 again. Each request
                                                retires once.
``atomic_intake_release``    ``test=atomic``    Cluster 0 sends atomic X to address A and cluster 1 atomics Y and
                                                Z to A. Answer X in a cycle swept over 8 cycles around Y's arrival
                                                on ``cl1_req_valid``. No two of X, Y and Z are at the coprocessors
                                                at once, and each retires once.
``reset_credits``            ``test=reset``     Reset in mid-traffic with the neighbour models reset too. The
                                                fabric drives no valid and no credit in cycles 1 to 3, returns
                                                exactly 8 request credits per cluster and 8 response credits per
                                                port from cycle 4, one per cycle, and accepts a transfer in the
                                                first cycle that its credit allows.
``stale_response``           ``test=reset``     After a reset, drive a coprocessor response whose tag names a free
                                                entry of slice 1. It is dropped and sets ``ERROR`` bit 1. Then
                                                drive an atomic response whose index is not in flight. It sets
                                                bit 4 and, since its entry is not in flight either, bit 1 again
                                                after a clearing write. No extra response reaches a cluster.
============================ ================== ====================================================================

Some runs reach a scenario with other numbers than the table gives.
``test=group`` fills thread group 3 by withholding its responses at full rate,
and fills group 1 for late slots beside released dependents, instead of
sweeping a 17th request of group 2. ``test=reset`` drives both stray
responses in one cycle, to slices 1 and 2, and expects ``ERROR`` bits 1, 2
and 4 together. ``test=atomic`` sweeps the answer to X from 4 cycles before
to 3 cycles after Y's arrival.

What the models leave out
-------------------------

* Sizes. The main pipeline run has three entries and one slot per group. With
  two slots per group it reaches 1,540,741 states, which take 391 s to
  explore on one thread, and the liveness proof had not finished after ten
  minutes. Four entries gave more than 7.7 million states even before the
  atomic queue was added. The one-group run has two slots but one group, so
  the slot hand-over between groups is checked only with one slot each. The
  full-set run has four entries but one group and no atomics. With atomics it
  had explored 1.36 million states after 195 s, with 310,000 still queued, and
  was stopped. The messages model has one key and one address, because two of
  either do not finish within five minutes. Collisions between the hashes of different keys or addresses, and
  the choice between two chains in one set, are therefore checked only in the
  pipeline model. With one key a slice never has two atomics at the atomic
  unit, so the wait for a slice's share of indices is not reached.
* Pure delays. R0 only delays a response, so a response enters R1 directly. S1
  holds a request only while it stalls, so a request arrives in S1 in the
  cycle in which it moves on. A head leaves its queue only with a credit of its
  class, so S3, S4 and the top-link output register are the send itself. These
  change the latency, not the order.
* Issue order. The priority of the first queue, the turns, the wait counts
  with their limit of 256, the hold of the cluster's request credits and the
  top-link credit counters are not modelled. The free choice of a head, or of
  none, covers every order that they allow, but it also allows orders that they
  forbid, so the bounds on latency and on the wait are not checked here.
* Late slots. The slot logic decides and grants in one cycle, one cycle after
  the retirement, and pushes a released waiter in the same cycle. The
  specification spreads the decision, the grant and the push over three
  cycles. R2 reads whether the successor holds a slot from the successor
  itself, not from the bit that the specification keeps beside the next
  pointer.
* Hashing and the pins. Keys are compared whole, which is what equal CRC-32
  values do. The input buffer, the CRC, the store's data path, the crossbar's
  round-robin and the AHB-Lite slave are not modelled.
* Retirement. The cluster always has response credit in the pipeline model, so
  a done head slot retires in the next cycle. A group still fills while its
  oldest request is unanswered. In the messages model, thread groups are left
  out and responses retire in any order.
* Credits. In the messages model a receiver returns a credit in the step in
  which its buffer entry frees, and the top passes a response to its slice
  in the step in which it is accepted, so no credit is ever withheld in
  running operation. The counters and buffers are still checked against the
  depth.
* Throughput and latency, including the five-cycle bound and the stall rate,
  are not checked.

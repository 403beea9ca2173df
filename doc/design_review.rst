Design review
=============

The architecture of Cabourg-CRF was reviewed by reading the plan, before any
design work, against the requirements alone. Each finding was shown with a
concrete failing case, and the plan was corrected for all eleven. The
corrected design is described in :doc:`spec`. Later work that changes the
architecture is reviewed in the same way and added to this table.

A finding is serious when the failing case loses ordering or data, deadlocks,
or misses the stated throughput or latency. It is minor when a budget or an
outline would have failed its check before the first layout.

Testbench runs are named by their plusargs. The pipeline model and the message
model are the two Murphi models, and :doc:`model` gives the properties that
cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 36 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With 96 live keys in 128 two-way sets, a new key finds both ways of its
       set live with probability 0.17. Stalling S1 and S2 until a way frees
       gave 0.54 of full rate at a 64-cycle entry life and 0.39 at 96.
     - serious
     - Overflow table in flops (``ENTRIES``/2 - 16 entries, 32 at
       ``ENTRIES`` = 96), compared in S1 and registered into S2. Only a miss
       with both ways and the overflow table full stalls, about 3 times in
       10^9 requests at ``ENTRIES`` = 96.
     - ``+test=key_table``, ``+test=workload``, the pipeline model
   * - 2
     - An entry lives from S1 to R2, 11 cycles longer than the coprocessor
       latency. At ``ENTRIES`` = 96 and a latency of 95 cycles a slice needs
       106 entries and runs at 0.91 of full rate.
     - serious
     - The entry life bounds full rate. Full rate holds for a coprocessor
       latency up to ``ENTRIES`` - 11 cycles, 85 at the chosen ``ENTRIES`` of
       96, less any crossbar queueing.
     - ``+test=entry_life`` at the limit and one cycle beyond it,
       ``+test=workload``
   * - 3
     - Entry 5 is a tail. R1 reads its next pointer (an old value, 3) while S2
       appends entry 9 to it. R2 sees next-valid set and pushes 3, so entry 3
       issues in error and entry 9 is never released.
     - serious
     - R2 reads the next pointer and next-valid in the cycle in which it acts.
     - the pipeline model, ``+test=release``
   * - 4
     - Request C hits way w whose tail A is freed by R2 in the same cycle. C
       becomes the tail but R2 clears the live bit. The next request D on the
       same key misses and issues beside C, and can reach a coprocessor
       first.
     - serious
     - S2 wins. C is made ready at once and becomes the tail, S2 sets no
       next-valid bit in A, and R2 leaves the live bit set.
     - the pipeline model, the message model, ``+test=release``
   * - 5
     - S1 stalled the whole slice when the request's group held 16 slots. A
       repeated key that holds its slot for two round trips filled its group
       and stopped every group, 0.88 of full rate at 1% repeats.
     - serious
     - The slot is taken in S2. A request of a full group waits on its
       group's list and keeps its entry, and only that group waits.
     - ``+test=group``, with one group saturated and the other seven at
       full rate
   * - 6
     - Cluster 0 sends a stream of atomics to one counter. Its chain drains
       one atomic per round trip and takes all 64 store indices. The atomics of
       the other clusters then fill their 8-entry crossbar buffers, whose
       single credit count also blocks their ordinary requests, and those
       slices fall to a tenth of full rate.
     - serious
     - The atomic store is shared out as 16 indices per slice, and atomics
       use a separate 2-entry queue with separate credits on the top link.
       Ready atomics wait in a queue of their own in the slice, so an atomic
       without an atomic credit holds back no ordinary request (second review,
       case 3).
     - ``+test=atomic``, with one hot address on cluster 0 and ordinary
       traffic at full rate on the others, the message model. The run first
       failed on the response side's matching (run r06) and passes since
       the two-phase response match (run r07)
   * - 7
     - If the neighbours are not reset, the fabric starts at zero credits and
       deadlocks, or a cluster keeps its old credits and gets eight more. If
       they are reset from ``rst_n`` directly, their first credit pulses
       arrive during the pipelined reset of the fabric and are lost.
     - serious
     - The complex is one reset domain. Each receiver returns its first
       credit in cycle 4 or later, and those of the fabric in cycle 4
       exactly, when all credit counters are out of reset.
     - ``+test=reset`` (reset in mid-traffic with the neighbour models reset
       too, no valid or credit before cycle 4, a transfer in the first
       allowed cycle), the message model
   * - 8
     - A coprocessor answers after a reset with a tag that names an entry
       reallocated since, and a stale atomic response releases the wrong
       atomic.
     - serious
     - The shared reset of finding 7 drops every transfer in flight on both
       sides. A response to an entry that is not in flight is dropped and
       sets its ``ERROR`` bit.
     - ``+test=reset`` (mid-traffic reset, and a response injected to a free
       entry with the ``ERROR`` bit read back), ``+test=registers``
   * - 9
     - With one ready queue, a released dependent pushed in the same cycle as
       a new request leaves one extra entry queued at full input rate, and
       every later request takes six cycles instead of five.
     - serious
     - New requests have a ready queue of their own with priority, and
       dependents use the cycles in which it is empty. A dependent never
       shares a key with a new ready request, so order is kept. Open
       weakness: the wait of a released dependent is bounded by ``ENTRIES``
       cycles only at the latency limit. Below it, new keys in the other
       seven groups can hold a dependent back without bound.
     - ``+test=release``, which measures the input-to-output latency of
       non-conflicting requests after releases at full rate
   * - 10
     - The wires that cross the centre of the crossbar strip come to about
       1,280. At 29 usable tracks per um they take 44 of the 45 um planned,
       which leaves no room for the logic of the strip.
     - minor
     - The strip is about 50 um high and the top is widened to keep 2.5:1.
       Global routing of the first placement sets the final height.
     - the strip count of the top's global route: 1,540 wires across the
       centre of the 51.3 um strip on 3,201 tracks (48%), no overflow (run
       r16); the top's global route without overflow and its detailed
       route (run r23)
   * - 11
     - Insertion budgets of 250 ps in a slice and 300 ps at the top come to
       578 ps with the 5% late derate and about 603 ps with the driving cell
       of the port, against the limit of 595 ps. The top's own flops come to
       about 12,000, not 9,000.
     - minor
     - Budgets of 220 ps in a slice and 280 ps at the top, counted with the
       derate and the driving cell, give 550 ps. The top has 56 scan chains.
       The trial synthesis counted 14,246 flops at the top, so its chains
       hold at most 255 flops of the 300 allowed.
     - flat timing of both levels' final data: insertion 386.8 to 481.8 ps
       and skew 95.0 ps at SS (run r23); the chain length check of the
       flow's scan stitching: 263 flops at most at the top (run r23)

Second review
-------------

These findings come from reading the design against the interface once the
waiting rules and the reset length had been specified. Each again comes with a
failing case. The directed tests that cover them are described in run r11.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 36 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Cluster 0 sends A and then B on one key in group 0, and a new key in
       one of the other seven groups in every cycle. With a 60-cycle
       coprocessor latency the entries come back during the wait, so B is
       passed by every new request and stays in the slice for as long as the
       cluster keeps sending.
     - serious
     - After 256 cycles in which a new request passes a waiting request that
       holds its credit, the slice stops returning request credits to the
       cluster until the waiting request has left, and then returns the owed
       credits one per cycle. The wait is bounded by 300 cycles.
     - ``+test=waiting`` (B at its port within the bound, the pause on
       ``cl0_req_credit``, and new requests at n + 7 meanwhile)
   * - 2
     - Key K holds an overflow entry with A as its only request, and both ways
       of its set are live. B on key K is compared with the overflow table in
       S1 in the cycle in which A's response clears the entry. The registered
       hit then appends B to an entry that has gone, and B is never released.
     - serious
     - None was needed. S1 drops a match on an overflow entry that R2 frees
       at the same edge, and S2 wins against a free in its own cycle, so S2
       always acts on the entry's current valid bit. The specification and
       the pipeline model state it.
     - ``+test=release`` (overflow keys repeated at every offset from -8 to
       +8 cycles around their only request's response, on all four clusters)
   * - 3
     - Cluster 0 sends 24 atomics to one address and then ordinary requests
       with free keys. The atomics use up the slice's 16 indices and its
       2-entry atomic queue at the top, and the next atomic waits at the head
       of S3 for an atomic credit. Every ordinary request behind it waits for
       a coprocessor round trip.
     - serious
     - Atomics wait in a queue of their own and leave only in a cycle that no
       new request takes, while the slice holds an atomic credit, so they
       never hold back an ordinary request. They have the same bounded wait.
       The test then found the allocator refusing a slice's last free atomic
       index (run r14), which is fixed too.
     - ``+test=waiting`` (ordinary requests at n + 7 behind the waiting
       atomics, every atomic answered with exclusion per address), and the
       latency check of every run
   * - 4
     - A reset of one or two cycles in mid-traffic leaves the fabric's
       outputs driven in cycles 1 and 2 after reset, because the reset
       pipeline delays both edges of the reset by up to three cycles.
     - serious
     - ``rst_n`` is held low for at least three cycles, as the interface
       states.
     - ``+test=reset`` (a three-cycle reset while the clusters send, quiet
       outputs from the first low edge through cycle 3, nothing from before
       the reset afterwards, the neighbours' credits)
   * - 5
     - The top's IR drop analysis would count only the current of the top's
       own cells. The four slices draw most of the power through the top's grid,
       so a drop within the limit at the top could hide one beyond it at the
       slice pins.
     - serious
     - None in the design. The top's sign-off run counts each slice copy
       with the power of the slice's own run, and needs that run to have
       passed.
     - the top's whole sign-off run (run r23), which counted each slice at
       the 45.2 mW of its run of r22 and measured 2.40% at the slices,
       against the top's share of 2%

Changes after RTL freeze
------------------------

The RTL was frozen at commit 4dea614. A change after that needs a report line
from a run as its reason, and the same review as a finding above: what it
changes, why the rules still hold, and the test or proof that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 36 22

   * - #
     - reason
     - kind
     - change
     - covered by
   * - 1
     - The AHB read data registers missed setup at SS by 19.7 ps from the
       address inputs, with every cell on the paths in SLVT (run r28). The
       read mux tested the words one after another, which gave a chain of
       18 cells from ``ahb_haddr`` to the register.
     - timing only
     - ``crf_regs`` indexes an array of the readable words by the word
       address. The word addresses never overlap, so the order of the tests
       never mattered, and a counter's word still reads 0 in the cycle of a
       clearing write.
     - ``runs/r29_regs_equivalence.sh`` proves every register and output of
       ``crf_regs`` equal to the frozen RTL (2,461 points), and fails on a
       copy that drops the clearing write's 0. On the synthesized top the
       worst of these paths went from -146.1 to +43.6 ps without wires
       (run r29).
   * - 2
     - All four clusters send to one port, and one request in four is an
       atomic. An input stage wins the port, then picks the atomic unit and
       holds that pick while it loses there. Meanwhile a source that it has
       just passed wins the port again, so the stage's next port request waits
       for five or six grants to other sources, where rule 5 of :doc:`interface`
       allows four. The RTL failed ``+test=arbitration`` on 13 of 24 seeds
       (runs r24 and r29).
     - function
     - An input stage picks the atomic unit only while it is the last source
       served at every port that it holds requests for. In its own order the
       atomic unit goes behind every port at or behind which lies a port where
       the stage is not last, which keeps the order total and leaves the order
       among ports as it was. Bound for stage s waiting at port p: a
       destination's order changes only by sending its winner to the back, so
       no source behind s gets ahead of it before s is served. In a cycle in
       which s picks p, the port goes to s or to a source ahead of it. s picks
       the atomic unit only while it is last at p, when every other source is
       ahead of it. Each grant of p to another source thus moves one source
       from ahead of s to behind it, and at most four stand ahead. The bound
       needs s to hold requests for no other port. A stage that sends to two
       ports can still be passed at one while it sends to the other, as
       before.
     - ``+test=arbitration`` with ``+seed`` 1 to 24, and
       ``tests/xbar_alloc/run.sh``, which checks the bound on the allocator
       alone under random requests, credits and atomic unit readiness (run
       r29)

   * - 3
     - Three cases broke the interface in release 1.0. A stage that asks for
       the atomic unit and loses it sends nothing, so a clear request misses
       n + 7 with a credit at its port and no other grant there (seed 41 of
       ``+test=random``, cycle 33, run r31). A port request of a stage that
       also sends to a second port waited for 11 grants to others (run r29).
       A request that missed n + 7 was passed by the later requests of its
       stage without bound (run r31). The review of a first allocator change
       (run r33) added three faults of its own and one more gap
       of release 1.0, an atomic behind two busy ports.
     - function
     - Each input stage marks the cycles that come five cycles after its
       cluster sent an ordinary request, from the pins. An arrival in a
       marked cycle asks for its port ahead of everything, reads its own
       entry, and is never displaced by an atomic or a waiting request, so
       the Latency rule holds without its atomic excuse. Other arrivals go
       first too unless the stage holds its cluster's credits. Otherwise the
       stage picks a waiting port, least recently served first. The atomic
       offer is decided beside the port picks from flops, and a waiting grant
       of a stage whose atomic wins is dropped as the match is registered,
       so a lost offer falls back to a port in the same cycle. Takes are
       offered only when the atomic unit is sure to accept them. A count per
       stage and port of the cycles in which an arrival or a take passes the
       port's oldest waiting request holds the cluster's credits at 8 and
       stops takes until that port sends a waiting request. An atomic is
       counted too, and at 16 and 32 it holds the credits and gains its turn
       whatever the ports do. Bound for the oldest waiting request of a port,
       in cycles in which the port has a credit: at most 8 + 1 passes before
       the hold reaches the slice, then at most 14 marked arrivals from the
       cluster's 8 credits and the 6 returned meanwhile; at most 3 waiting
       sends to ports ahead of it in the stage's order; at most 4 losses at
       each port between two grants of the stage there, 4 x (4 + 23) = 108;
       one cycle for an arrival that was not fresh; and for the stage's own
       starved takes, one per 33 counted cycles, each with at most 3 lost
       offers. C <= 138 + 4C/33 gives 158. A request behind others of its
       port waits for each in turn. An atomic is taken within 32 + 1
       counted cycles, 14 marked arrivals and 3 takes of stages ahead of it,
       50 in all.
     - ``+test=random`` with ``+seed`` 1 to 300 (no seed fails; 6 failed
       before), the bench's 15 items, and ``tests/xbar_alloc/run.sh``, which
       builds the four input stages and the allocator with models of the
       slices, clusters, coprocessors and atomic unit, and checks every
       marked arrival at n + 7, the 158-cycle bound, the take and issue
       bounds, credits and single delivery in eight scenarios (run r35)
   * - 4
     - After a reset of exactly three cycles, in mid-traffic, ``STALL_COUNT``,
       ``RETIRE_COUNT``, ``PARK_COUNT`` and ``ATOMIC_COUNT`` read 1 with no
       event at the pins after the reset, and after such a reset from
       power-up ``ERROR`` read a bit set with no response at any port.
       ``crf_regs`` takes ``rst_n`` from the port and leaves reset at E0,
       while the slices and the fabric logic are reset through the three
       stages of ``crf_reset``, so their last edge of activity is E0 itself
       and the slave's event captures took it.
     - function
     - The event captures of ``crf_regs`` (``count_event`` and
       ``error_event``) take no event while ``fabric_rst_n`` is low
       (8ba041c). ``STATUS`` already reads the fabric idle while
       ``fabric_rst_n`` is low. The other registers were judged by the test
       alone, which reads each of them at its reset value from cycle 1.
     - ``+test=reset``, which reads all 27 registers back to back from
       cycle 1 after a three-cycle reset at power-up and after 12 three-cycle
       resets in mid-traffic; ``make case-bench-reset`` shows it failing on
       the slave before the change. Laid out and signed off in run r47.

Review of change 3
------------------

Change 3 was reviewed again against the interface and the specification,
cycle by cycle and on a bench of the four input stages, the allocator, the
port stages and the atomic unit between models of the slices. Its cases are
listed below with the review's severity and what was done about each. The
scenarios named are modes of ``tests/xbar_alloc/run.sh``, and run r38 gives
their results before and after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 36 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1a
     - Stage 0's atomic arrives in a marked cycle, and its slice then sends a
       released request in every cycle. The stage wins the atomic unit in
       every cycle and gives the take up to its own arrival, and its win
       blocks stage 1's offer. Neither stage counts those cycles, so both
       atomics waited about 120 counted cycles against 50.
     - high
     - The input stage flags an arrival that may go first
       (``fresh_arrival``, two gates from flops, ahead of the port lookup),
       and the flag keeps the stage's ``atomic_offer`` and ``offer_alone``
       out of the atomic unit's pick. ``atomic_pass`` counts every cycle in
       which the atomic is eligible and not taken (``~match_take_next``). In
       the same case stage 1 is taken at once and stage 0 after 16 counted
       cycles, when its hold stops the unmarked arrivals.
     - ``lost_stream`` (take wait over 50 cycles before, 17 after), the pass
       order model in every scenario, mutants ``pick_dropped_by_arrival``,
       ``take_beside_arrival`` and ``atomic_pass_skips_arrival``
   * - 1b
     - None. No offer is made in a marked cycle, so a due clear request never
       meets an atomic pick of its stage, and a stage whose offer loses keeps
       its port grant.
     - none
     - None needed.
     - the n + 7 check of every marked arrival, the fallback check of the
       pass order model (``make case-xbar-alloc-fallback``)
   * - 2
     - None against the bounds: two-port stages with late credits reached 21
       counted cycles with no same-port send before them. The turn came back
       on any waiting send after a take, while the specification asks for a
       send on each waiting port with a credit, so a take could pass the
       second port again before it was served.
     - low
     - The turn is kept per port (``turn``, 16 flops that reset to ones): a
       waiting send on a port sets its bit and a take clears all four. The
       RTL now follows the specification, whose reading had refused 139,615
       offers of the unfixed RTL on seeds 1 to 20 (run r37).
     - ``two_port`` and ``random``, which the pass order model judges by the
       specification's turn, mutant ``turn_any_port``
   * - 3a
     - Stage 0 holds one request for port 0 while its cluster streams to
       port 1. After eight passes the credits are held, stage 2 then takes
       port 0's only credit, and the hold lasts 2961 cycles until port 0
       returns a credit.
     - medium
     - None in the RTL. Releasing the hold while the port has no credit lets
       the marked arrivals pass the request again each time the port regains
       a credit, which loses rule 5's bound. Waiting at the top now states
       that the pause lasts until the port has a credit again and the
       request is sent, with no bound in cycles while it has none.
     - ``dry_hold``: 2958 held cycles while port 0 has no credit, and the
       hold ends in the cycle in which port 0 has a credit again
   * - 3b
     - One request of stage 0 waits for port 0, which has no credit, while
       its cluster sends only atomics. The turn and the last-at-its-ports test
       read ``waiting_next``, which ignores credits, so every atomic waited
       for 16 and then 32 counted cycles: 108 takes and 51 holds in 1900
       cycles.
     - medium
     - Both tests read ``waiting_request``, the waiting flags with a port
       credit. A port without a credit grants nobody, so the dropped grant
       of a taken stage still falls on a port that nobody else asked for.
     - ``dry_atomics`` (104 takes and 922 held cycles before, about 430
       takes and none after), mutants ``turn_uncredited`` and
       ``last_uncredited``
   * - 3c
     - Port 0 has no credit, and eight released requests of stage 0 for it
       fill the input buffer. The slice then holds no top link credit, so
       cluster 0's clear request for port 1 stays in the slice and misses
       n + 7. The review's random seeds showed it for 0.31 % of the covered
       requests. The fault is older than change 3.
     - high
     - None in the allocator change. The fix belongs in the slice, which
       does not change with it: keep top link credits back for new requests,
       or give the Latency rule a condition for requests waiting at the top.
     - ``full_buffer``, which reports it as a listed known limit (the clear
       request reaches its stage in cycle 404 instead of 55) and fails if it
       stops showing
   * - 4
     - None. Every new register is reset by ``fabric_rst_n``, and no request
       from before a reset is sent after it.
     - none
     - None needed. The per-port turn resets to ones like the turn before
       it, and ``fresh_arrival`` comes from reset flops.
     - ``reset`` (a reset every 3000 cycles in traffic), the bench's
       ``+test=reset``
   * - 5a
     - None. Two takes can follow each other, and the atomic unit's spare
       register takes the second. No take was refused.
     - none
     - None needed.
     - ``atomics``, the refused take check, mutant ``take_after_take``
   * - 5b, 6a
     - Credit holds cost throughput. With one cluster at full rate and 2 %
       atomics its slice accepted 19,286 requests in 20,000 cycles, and four
       clusters at full load got 0.64 credits per cycle each, against 0.69
       with the hold disabled. The bench's slices are models, so the figures
       are estimates.
     - medium
     - None in the RTL. A higher ``PASS_LIMIT`` makes holds rarer, but the
       bound of rule 5 must then be derived again. The fixes of 1a and 3b
       cut the holds of the allocator check's ``random`` scenario by 38 %,
       but not these two cases, whose figures are the same after them (run
       r38). Listed below.
     - ``make random-sweep`` (``random_requests_per_ns``) and the bench's
       workload figure
   * - 5c
     - Once an atomic has 16 counted cycles the credits stay held until it
       is taken, also while the atomic unit is not ready because its address
       order table stalls.
     - low
     - None in the RTL. Waiting at the top now states that this pause has no
       bound in cycles while the atomic unit is not ready.
     - None. Reasoned from ``crf_atomic``, not simulated.
   * - 6b
     - None. The counts saturate, a stage asks for at most one port per
       cycle, and a take and a port grant of one stage never meet.
     - none
     - None needed.
     - the allocator check's send, credit and single delivery checks,
       Verilator lint of ``crf_top``
   * - 6c
     - The comment above ``took`` spoke of the current cycle where ``took``
       is the take of the cycle before, and the one on ``match_kept`` did not
       cover a starved atomic's lone offer. The comment on ``port_last`` said
       the opposite of its logic.
     - low
     - The three comments are corrected.
     - None needed.

Known limitations
-----------------

The two weaknesses that remained after the first fixes, an atomic without
credit at the head of a slice's ready queue and the unbounded wait of a
released dependent, were removed by the fixes of the second review (cases 1
and 3). The specification lists what those fixes leave: a short pause of a
cluster's request credits under steady passing, and the wait of an atomic
while its slice holds no atomic credit.

Change 3 after the freeze removes the two weaknesses of change 2 and the
atomic's wait behind two busy ports that are described next. They are kept
here as found, for release 1.0.

Change 2 after the freeze leaves two weaknesses, both found in run r29 and not
yet fixed. A port request of an input stage that also holds requests for a
second port can still wait for more than four grants to others at one port
while the stage sends to the other (11 grants were seen under the allocator's
own random check, before the change as after it). Rule 5 does not say whether
the stage's own sends to another port count. And over seeds 1 to 300 of
``+test=random``, the latency check fails on 6 seeds with the change (21, 41,
165, 232, 281 and 290) against 2 without it (161 and 162), each within bench
cycles 31 to 45. Run r31 traces them to the input stage, which chooses among
its ports by least recently served, so a request that loses its n + 7 cycle to
an atomic of its cluster is passed by the stage's later requests for other
ports, and the reference's n + 8 check rests on no stated rule. In seeds 41 and
161 the lost cycle is an atomic pick that another stage wins at the atomic
unit, which breaks the n + 7 rule itself. The bench's own seeds, 1 and 2, pass
with both.

A review of a first allocator change (run r33) found one more
weakness of release 1.0 by simulation of the input stages and the allocator.
An atomic of an input stage that also waits at two busy ports is not taken
while the stage keeps losing one of them, because the stage picks its atomic
only when it is last at every port that it waits for: the atomic waited 860
cycles while its stage sent 593 ordinary requests. Its slice then holds no
atomic credit, and the slice's hold does not start, since an atomic that
waits for an atomic credit never holds back an ordinary request. No bench
test covers this case yet.

Change 3 leaves these weaknesses. Two requests of the Latency rule can miss
n + 7 in the slice, before the top sees them, and the rule does not excuse
either: a request whose thread group has no free reorder slot, and one whose
slice has no top link credit because the cluster's 8 entries at the top all
wait, for example released requests for a port without credits. Neither is
new, and the bench's reference excuses only the first. The interface states
both as conditions of the Latency rule since run r40, together with the time
for which a late request holds back the later ones of its cluster. The marks
rest on the slice sending a clear request exactly five cycles after the
cluster, and the sure takes rest on the atomic unit's ``take_ready`` stopping
only a take that follows a take, so a change to either block must be checked
against them. The bound of 158 cycles is loose, since it charges every grant
of a stage with four losses at each port. The checks of run r35 measured at
most 17 counted cycles for a request with no send of its cluster on its port
meanwhile, and 220 for one with two. The credit hold is a new pause of
``clN_req_credit`` that a cluster can see under contention. An atomic is now
taken at most every other cycle, which the atomic unit's issue rate of one in
two cycles allows.

The review of change 3 leaves three weaknesses open, and run r38 keeps a
scenario for each that it could simulate. The full input buffer of case 3c is
the second Latency miss above, and ``full_buffer`` shows it as a listed known
limit of the allocator check. A credit hold for a port lasts as long as the
port has no credit (case 3a, ``dry_hold``), and one for an atomic as long as
the atomic unit is not ready (case 5c, not simulated). The holds also lower
a cluster's acceptance rate under contention (cases 5b and 6a), by an
estimated 3.6 % at 2 % atomics and 7 % at full load on the review's bench,
before the fixes of run r38 and after them. The Throughput section of the
interface states this cost.

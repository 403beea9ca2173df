r38: fixes of the review of the release 1.2 allocator
=====================================================

The review of change 3 (design review, Review of change 3) found two faults
in the changed allocator lines, one older fault that change 3 leaves
in place, and a turn rule that differed from the specification. This run
fixes the allocator faults and the turn, states the pauses that are kept, and
turns the review's failing cases into scenarios of the allocator check.

Causes and fixes
----------------

Case 1a. A stage offered its atomic without looking at its own arrival. It
could win the atomic unit and then give the take up to the arrival, while its
win still blocked every other stage's offer, and ``atomic_pass`` counted
nothing because the stage had won. Under a stream of unmarked arrivals both
atomics waited about 120 counted cycles against the bound of 50. The input
stage now exports ``fresh_arrival``, its arrival that may go first, and the
allocator keeps ``atomic_offer`` and ``offer_alone`` of that stage out of the
atomic unit's pick. ``match_take_next`` is then ``atomic_win`` itself, and
``atomic_pass`` counts every cycle in which the atomic is eligible and not
taken.

``fresh_arrival`` is taken ahead of the port lookup: ``tl_req_valid``, opcode
bit 7, ``prompt_due`` and ``credit_hold``, all flops, two gates deep. An
arrival whose port has no credit therefore holds the offer off as well, and
that cycle counts toward 16 and 32. ``runs/r38_depth.sh`` counts the levels
in two-input gates, inverters free, on Yosys netlists of each block mapped
without ABC, and of the four stages with the allocator mapped with ABC:

=============================================== ========== =========
path                                            before     after
=============================================== ========== =========
``fresh_arrival`` in the input stage            none       2
``fresh_arrival`` to the match registers        none       9
``fresh_next`` to the match registers           11         11
``waiting_next`` to the match registers         13         13
deepest input of the match registers            18         18
deepest input of ``match_take``                 15         16
deepest input of ``port_pass``, ``atomic_pass`` 16, 15     18, 17
four stages and allocator with ABC, match       18         18
=============================================== ========== =========

The flag reaches the match registers in 2 + 9 = 11 levels from flops, while
an arrival's port lookup takes 6 + 11 = 17, and neither that path nor the
deepest input of the match registers moves. The count registers and
``match_take`` gain one or two levels from the port credits that case 3b
adds to the offer. The counts are registered a cycle before they are
counted, off the match path. These are gate counts of the RTL's structure,
not timing, and no synthesis of the top or flow stage was run.

Case 3b. The turn and the last-at-its-ports test read ``waiting_next``, which
ignores port credit, so a request waiting for a port without credit held every
atomic of its stage off until 16 and then 32 counted cycles had passed. Both
now read ``waiting_request``, the same flags with the port's credit.

Case 2. After a take the turn came back on any waiting send, while the
specification gives it when each waiting port with a credit has been served
since the take. Read literally, the specification refused 139,615 offers of
the unfixed RTL on seeds 1 to 20 (r37), and the change of case 3b alone still
left 3 to 96 such offers per run of 20,000 cycles on seeds 1 and 2. The turn
is now kept per port, 16 flops that reset to ones, set by a waiting send on
the port and cleared by a take. The pass order model checks the
specification's turn, and the note of r37 on the RTL's reading is dropped.

Case 3a is kept in the RTL. Waiting at the top now states that a pause for a
port lasts until the port has a credit again and the waiting request is
sent, without a bound in cycles while it has none, and that a pause for an
atomic lasts while the atomic unit is not ready (case 5c). The comments of
``took``, ``match_kept`` and ``port_last`` are corrected (case 6c), the last
of which said the opposite of its logic.

Case 3c needs the slice and is not fixed in release 1.2. The allocator check
shows it as a listed known limit (below).

Directed scenarios
------------------

Four modes of ``tests/xbar_alloc/run.sh`` rebuild the review's cases on the
check's own models. Each also fails when its case does not arise. The
"before" runs use the unfixed RTL with the check's ``fresh_arrival``
connection taken out.

================ ====================================== ================================ ==============================
scenario         case                                   before the fixes                 after
================ ====================================== ================================ ==============================
``lost_stream``  1a: stage 0's atomic, then 120         fails: both atomics pass 50      pass: stage 1 taken at once,
                 released arrivals, stage 1's atomic    counted cycles, 228 errors       stage 0 after 16 counted cycles
``dry_hold``     3a: hold for port 0, then port 0 has   pass, 2958 held cycles           pass, 2958 held cycles, hold
                 no credit until cycle 3000                                              ends as port 0 sends (3003)
``dry_atomics``  3b: one request waits for port 0,      fails: 104 takes, 922 held       pass: 440 takes, no hold
                 which has no credit, atomics stream    cycles in cycles 100 to 1999
``full_buffer``  3c: eight released requests fill the   known limit shown                known limit shown
                 buffer, then a clear request
================ ====================================== ================================ ==============================

The 3a scenario passes before the fixes too, because its fix is the
interface's statement and the RTL did not change. It checks the stated pause:
at least 1000 held cycles while port 0 has no credit, and the hold's end no
later than 20 cycles after the port has a credit again. The run of
``full_buffer`` reports::

   alloc_wait: scenario: known limit 3c: clear request 9 of cluster 0, sent by its cluster in cycle 50, reached its stage in cycle 404 instead of 55 (n + 5), since the stage's 8 entries held requests for port 0, which had no credit
   xbar_alloc: 20 runs showed a listed known limit (3c, a full input buffer), which fails no run

Each new check was seen to fail once on a bad input: ``dry_hold`` on
``credit_hold_tied_off`` (the case did not arise) and on a copy whose port
counts never reset (the hold did not end), ``dry_atomics`` on
``turn_uncredited`` (178 held cycles) and ``last_uncredited``,
``lost_stream`` on ``pick_dropped_by_arrival`` and
``atomic_pass_skips_arrival``, and bench copies with 4 arrivals instead of
120 (``lost_stream``: the case did not arise) and without port 0's dry spell
(``full_buffer``: the known limit did not show).

Allocator check
---------------

``tests/xbar_alloc/run.sh 1 20`` passes all 240 runs (eight random scenarios
of 100,000 cycles and the four directed ones) in 2 min 57 s. Against r37,
which ran the unfixed RTL on the same seeds and traffic:

============== ===================== ===================== ==================== ==============
scenario       takes                 lone takes            credit holds         worst wait
               r37 / r38             r37 / r38             r37 / r38            r37 / r38
============== ===================== ===================== ==================== ==============
random         356,915 / 511,528     103,791 / 1,050       185,080 / 115,106    61 / 64
lost_pick      359,322 / 609,343     136,119 / 1,351       185,882 / 62,298     63 / 67
two_port       286,569 / 339,067     49,530 / 249          171,520 / 134,618    63 / 57
credits_zero   329,769 / 633,979     246,709 / 0           193,821 / 41,138     44 / 44
reset          356,565 / 491,586     90,366 / 1,860        182,656 / 123,609    63 / 65
streaming      183,104 / 185,055     1,173 / 445           42,830 / 40,310      87 / 81
============== ===================== ===================== ==================== ==============

The worst wait is in counted cycles against 158 per send, and the worst take
wait fell from 45 to 34 counted cycles against 50. Before the fixes 29 % of
the takes of ``random`` needed 32 counted cycles and a lone offer, and 75 %
of those of ``credits_zero``, whose ports are often without a credit.

Mutants
-------

``make xbar-alloc-mutants`` (seeds 1 to 4) catches all 18 in 6 min 33 s. The
13 of r36 apply to the fixed RTL; seven were written again with the same idea
where their lines changed. Five are new:

============================= ====================================================== =================================
mutant                        change                                                 first error
============================= ====================================================== =================================
``pick_dropped_by_arrival``   the offer gate removed, the arrival drops the won      pass order: stage 1's atomic
                              take after the arbiter as before the fix               not taken
``atomic_pass_skips_arrival`` cycles held off by the stage's own arrival not         credit hold: 16 take cycles
                              counted, as ``~atomic_win`` left them before the fix   and no hold
``turn_uncredited``           the turn over every waiting port, credit or not        pass order: atomic not taken
``last_uncredited``           last at every waiting port, credit or not              pass order: atomic not taken
``turn_any_port``             one waiting send gives the turn back for every port    pass order: atomic taken where
                                                                                     the model gives no turn
============================= ====================================================== =================================

Two more mutants survive seeds 1 to 4 and are kept apart in
``tests/mutants/xbar_alloc_equivalent``, because no input can tell them from
the RTL. ``atomic_pass`` back to ``~atomic_win`` is the same net, since
``match_take_next`` is ``atomic_win``. The gate of ``offer_alone`` cannot
matter, since a lone offer needs 32 take cycles, which hold the credits, so
only a marked arrival can go first, and no offer is made in a marked cycle.
The gate stays in the RTL as the review proposed it.

Bench
-----

``make bench-directed`` passes its six tests, and the bench's other eleven
tests pass when run through ``tests/bench/directed.sh``. The workload test
gives 3.6004 requests/ns and 3.5812 retired/ns, as in r35 and r36.
``make random-sweep FIRST=1 LAST=300``, two runs at a time, fails no seed:

=============================================== =========== ============ ============
figure, seeds 1 to 300                          release 1.0 before fixes after fixes
=============================================== =========== ============ ============
seeds failed                                    0           0            0
requests judged at n + 7                        2,795       2,943        2,943
counted waits judged by rule 5                  3,995       4,143        4,143
seeds with late requests no longer covered      147         1            0
``random_requests_per_ns``, mean                0.9143      0.9109       0.9121
=============================================== =========== ============ ============

The column before the fixes is this branch's bench built with the three
unfixed files in place (``BENCH_REPLACE``), and it gives r36's figures again.
Over the 300 seeds the paired difference of the mean is +0.0012 with a
standard error of 0.0049, so no change in throughput is shown, and the mean
stays 0.0022 below release 1.0. Seed 34, whose late request the Latency rule
no longer covered before the fixes, has no such request after them.

Review bench
------------

The review's bench reads its RTL from a fixed folder, so it was copied to a
build folder beside a copy of this branch's ``rtl``. The copy connects
``fresh_arrival`` in its two benches, and its allocator without holds
(``PASS_LIMIT`` of 1,000,000) is made from the fixed one. Nothing of it is in
the repository. ``run_all.sh`` ran in 2 min 20 s:

=============================== ========================================= =========================================
run                             review, unfixed RTL                       fixed RTL
=============================== ========================================= =========================================
``lost``                        fails: takes after 122 and 121 counted    pass, worst take after 18 counted
                                cycles                                    cycles, 20 held cycles
``dryatomic``                    108 takes and 51 holds in 1900 cycles     1592 takes by cycle 3200, no hold
``holddry``                     hold of 2961 cycles, one miss that is an  the same
                                artefact of the bench
``fullbuffer``                  n + 7 missed (3c)                         the same
``busyatomic``, 2 % and 10 %    19,286 and 18,227 requests of 20,000      19,286 and 18,251
``fullload``, with holds        12,796 to 12,845 credits per cluster      the same
``random``, 40 seeds            1,011 of 327,587 covered requests miss    914 of 335,239 miss, all with 5 to 8
                                n + 7 (3c), no other violation            requests held at the stage
``reset`` and ``stress``        Latency misses of 3c only                 5 and 96 misses, all of 3c
largest take wait in sweeps     43 counted cycles                         35
four-state reset check          pass                                      pass
=============================== ========================================= =========================================

The review bench therefore fails on the fixed RTL only where case 3c is left
open, and in the artefact of ``holddry``. Its throughput cases do not move,
so the cost of the credit holds (cases 5b and 6a) stands.

Runs
----

================================================================= ======================================== ===========
run                                                               result                                   time
================================================================= ======================================== ===========
``tests/xbar_alloc/run.sh 1 20``                                  240 of 240 runs pass, 3c shown in 20     2 min 57 s
``make xbar-alloc-mutants``                                       18 of 18 caught                          6 min 33 s
the two equivalent mutants, seeds 1 to 4                          both survive, as argued above            2 min 30 s
``make case-xbar-alloc-mutants`` and ``case-xbar-alloc-fallback`` both pass                                1 min 54 s
``make case-random-sweep``                                        passes                                   1 min 30 s
``make bench-directed``, with the bench's build                   6 of 6 pass                              1 min 31 s
the bench's other eleven tests                                    11 of 11 pass                            42 s
``make random-sweep FIRST=1 LAST=300``, fixed                     0 of 300 fail                            8 min 36 s
the same sweep, unfixed, with its build                           0 of 300 fail                            10 min 29 s
the review's ``run_all.sh`` on a copy                             fails on 3c and the ``holddry`` artefact 2 min 20 s
``runs/r38_depth.sh``, fixed and unfixed                          the levels above                         10 s
================================================================= ======================================== ===========

Not run
-------

Sign-off, synthesis of the top and every flow stage were not run, so the
fixes have no timing figure beyond the gate counts above. Case 5c was
reasoned, not simulated. Release 1.0 was not run again, and its figures are
those of r36. ``eco/crf_top_alloc/allocator.patch`` still holds change 3 as
reviewed, and this branch holds the change applied with the fixes on top.

r37: a pass order check for the allocator mutants
==================================================

Nine of the thirteen mutants of r36 survived, because the pins show a take
and the order of the waiting ports only through rule 5's count. The
allocator check ``tests/xbar_alloc/run.sh`` now holds a model of the pass
order of Waiting at the top, and it catches all thirteen. The RTL is
unchanged.

The pass order model
--------------------

``alloc_wait_tb.sv`` builds the four input stages and the allocator with
models of the clusters, slices, coprocessor ports and atomic unit. In every
cycle the model takes each stage's state as the interface defines it and
predicts what the stage passes in the next cycle: its arrival, its oldest
atomic, the oldest waiting request of one port, or nothing. It also predicts
the port of the atomic unit's issue. It then compares the prediction with the
sends and the take of that cycle and updates its state from what was passed.

The model reads only the ports of the stages and the allocator. It keeps the
mark of each cycle from ``cl_req_valid`` and opcode bit 7 five cycles before,
the credit of each port from the pulses and sends as the interface counts
them, the waiting requests of each stage by port, the served orders of each
stage's ports, of each port's sources and of the atomic unit, and each
stage's turn, take cycles and pass counts. The older checks of the bench
still read ``match_take`` of the allocator, to tell a refused take from one
that was never matched, and ``atomic_offer``, ``atomic_win`` and
``source_request`` for one figure. No other internal signal is read.

Each error names its check:

================ ================================================================
check            fails when
================ ================================================================
``pass order``   a stage or the issue passes other than the model predicts; the
                 message gives the expected pass and its reason (marked arrival,
                 fallback beside another stage's take, lone atomic after 32 take
                 cycles, atomic held off by its turn, and so on)
``marked take``  an atomic is taken in a cycle in which a marked arrival can come
``credit hold``  ``credit_hold`` of a stage differs from its pass counts: a port
                 count at 8 or 16 take cycles
================ ================================================================

For example::

   ALLOC ERROR cycle 20: marked take: stage 1's atomic 38 was taken in cycle 19, in which a marked arrival can come
   ALLOC ERROR cycle 60: pass order: stage 3 in cycle 59 must pass its oldest atomic 55 alone, after 32 take cycles, and passed nothing

Readings
--------

Where the words of Waiting at the top, or of Crossbar and allocators in the
specification that it cites for the turn, leave a choice open, the model
checks the reading below.

========================================== ==================================================================
term                                       reading checked
========================================== ==================================================================
the cycle of a pass                        the cycle in which the arrival reaches the stage. The pass is sent
                                           two cycles later, and the port's credit is taken in that cycle.
a cycle in which a marked arrival can come every marked cycle, whether or not a request arrives in it
waiting request                            arrived in an earlier cycle and not yet passed. The arrival of the
                                           cycle waits from the next cycle on, also when it lost its port.
port that the stage served least recently  only a send of a waiting request moves the order, and a fresh send
                                           does not. After reset, port 0 comes first.
least recently served at a port and at     after reset, stage 0 comes first and the issue last. The atomic
the atomic unit                            unit's order moves on takes only.
its turn                                   a waiting request of the stage was sent since its last take or
                                           reset, it holds no waiting request, or its atomic has 16 take
                                           cycles (see below)
last at each port with waiting requests    the most recently served source at every such port, whether or
                                           not the port has a credit
a take cycle                               the atomic unit is ready, the share is free, no take in the cycle
                                           before, and the stage's offer did not win. A win that gives way to
                                           the stage's own arrival does not count.
an arrival or an atomic goes ahead         the stage asks for its arrival's port, granted or not, or its offer
                                           wins the atomic unit. Each counts once for every waiting port with
                                           a credit.
"does the same after 16 cycles"            holds the credits and needs no turn, as the specification gives it.
                                           Takes are not stopped.
while the credits are held                 only unmarked arrivals lose their place; atomics follow rule 2
lag of the limits                          ``credit_hold``, the stop of takes and the lone offer follow the
                                           count of the decision two cycles before
========================================== ==================================================================

The turn is the one reading that departs from the words. The specification
lets a stage offer "when each waiting port with a credit has been served
since its last take", and the RTL needs one waiting send since the last take.
Read literally, the specification would refuse 139,615 of the offers made on
seeds 1 to 20. The model checks the RTL's reading and counts the others. The
specification or the RTL should change, which is not done here.

A win that gives way to the stage's own arrival also leaves the atomic unit
idle in that cycle, while the losing stages fall back to their ports. The
specification states this, and it happened 89,628 times on seeds 1 to 20.

Mutants
-------

The thirteen mutants of r36 are now kept as patches in
``tests/mutants/xbar_alloc``, each a one-idea change of the lines that
release 1.2 changed. ``make xbar-alloc-mutants`` (or
``tests/mutants/xbar_alloc.sh FIRST LAST``) first checks the unmutated RTL
on the same seeds, then applies each patch to a copy of ``rtl/top`` under
``build/mutants/xbar_alloc`` and runs the allocator check until its first
failing run. A mutant counts as caught only by an ``ALLOC ERROR`` line. The
script fails when a mutant survives, when a patch does not apply or changes
nothing, and when a mutant does not build or fails without an error line.
The landing checks run it after ``xbar_alloc``.

The table gives the first error on seeds 1 to 4 with the check of r36 and
with the new one.

========================== ======================================== ===================================================
mutant                     check of r36                             pass order check, first error
========================== ======================================== ===================================================
``marked_cycle_offer``     take wait 51 cycles (streaming, seed 2)  marked take, cycle 19
``fresh_reads_head``       marked request not at n + 7              marked request not at n + 7 (older check)
``credit_hold_tied_off``   take wait 51 cycles                      credit hold, port count 8
``no_lone_offer``          marked request not at n + 7              pass order: lone atomic lost, stage passed a request
``starved_keeps_ports``    take wait 51 cycles                      pass order: lone atomic not taken
``pass_limit_200``         take wait 51 cycles                      credit hold, port count 8
``waiting_beside_arrival`` request sent on the wrong port           request sent on the wrong port (older check)
``takes_not_passes``       survives                                 credit hold, port count 8 (random, seed 2)
``mark_early``             survives                                 pass order: atomic not taken in a cycle not marked
``take_after_take``        refused take                             credit hold, 13 take cycles against 16
``fresh_moves_port_order`` survives                                 pass order: send on a port that its order skips
``take_beside_arrival``    marked request not at n + 7              pass order: take instead of its arrival
``offer_without_turn``     survives                                 pass order: atomic taken without its turn
========================== ======================================== ===================================================

All thirteen are caught, twelve by random seed 1. R36 ran the mutants with
the bench and counted nine survivors; the unit check of r36 alone already
caught nine of them, and four survived it. No mutant needed the directed
bench tests, so the script does not run them.

Each check was seen to fail on a bad input. Among the mutants, ``marked
take`` fails on ``marked_cycle_offer`` and ``mark_early``, ``credit hold``
on nine of them, and ``pass order`` with the reasons lone atomic, turn,
arrival, waiting order and issue port. No mutant reaches a missing fallback
first, so ``make case-xbar-alloc-fallback`` applies
``tests/cases/xbar_alloc_no_fallback.patch``, in which a stage whose atomic
loses asks for no port, and needs::

   pass order: stage 3 in cycle 56788 must pass the oldest waiting request 35437 of port 2, beside stage 1's take, and passed nothing

``make case-xbar-alloc-mutants`` gives the script a patch whose context is
gone and ``tests/cases/xbar_alloc_comment_only.patch``, and needs it to
report the first as not judged, the second as a survivor, and to fail.

Results
-------

``tests/xbar_alloc/run.sh 1 20`` passes all 160 runs (eight scenarios of
100,000 cycles) on the unmutated RTL, and so do seeds 21 to 40. The
coprocessor model now returns its credits again after a mid-run reset, so the
``reset`` scenario sends 1.68 million requests on seeds 1 to 20, where it
sent about 2,000 per seed before.

============== ========== ========== ========= ========= ========= ========= =========
scenario       arrivals   waiting    fallbacks takes     alone     holds     worst
                                                                             wait
============== ========== ========== ========= ========= ========= ========= =========
random         452,344    834,647    99        356,915   103,791   185,080   61
lost_pick      742,092    824,550    393       359,322   136,119   185,882   63
two_port       200,007    872,660    3         286,569   49,530    171,520   63
passed         1,292,352  709,157    0         0         0         44,000    227
credits_zero   8,667      27,695     0         329,769   246,709   193,821   44
reset          476,287    930,024    73        356,565   90,366    182,656   63
atomics        0          0          0         818,278   0         0         0
streaming      1,031,851  194,597    920       183,104   1,173     42,830    87
============== ========== ========== ========= ========= ========= ========= =========

The figures are the passes that the model predicted and judged on seeds 1 to
20: arrivals passed first, waiting requests passed (fallbacks among them),
takes (lone ones among them), and credit holds started. The worst wait is in
counted cycles and includes the 158 added for each send of the cluster on the
request's port. The worst take wait is 45 cycles, against 50.

====================================================== ===========
run                                                    time
====================================================== ===========
``tests/xbar_alloc/run.sh 1 20``, unmutated            2 min 44 s
``tests/xbar_alloc/run.sh 21 40``, unmutated           2 min 51 s
``make xbar-alloc-mutants`` (seeds 1 to 4)             4 min 22 s
the same script with the check of r36                  5 min 9 s
``make case-xbar-alloc-fallback``                      45 s
``make case-xbar-alloc-mutants``                       15 s
====================================================== ===========

Builds take about 10 s with two Verilator jobs, and most of the mutant run
is the thirteen builds.

Not run
-------

The mutants were not run with the directed bench tests or the random sweep,
since the allocator check caught them all. The sign-off mutant and coverage
checks and gate-level runs were not run. The model shares its readings with
the RTL where the words are open, so it cannot find a fault in those
readings, only in the RTL's agreement with them. The turn and the idle atomic
unit above are left to the owners of the specification and the RTL.

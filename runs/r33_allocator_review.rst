r33: review of a first allocator change for release 1.2
=======================================================

A first change of the crossbar allocator for release 1.2 was
written beside r33 and is not on main: it changes ``crf_xbar_alloc``,
``crf_xbar_in``, ``crf_age_order`` and the wiring of ``crf_top``, so that an
input stage sends the request that reaches it first, then its oldest waiting
request, and picks its atomic only when it is first for the atomic unit. It
synthesizes the top to 53072 cells and 8658.1 um2, against 50786 cells and
8448.6 um2 for release 1.0 (+4.5% and +2.5%). The slice's RTL is not touched.

The change got one review that read only the requirements, the interface with
its new statement of rule 5 and the wait after a missed n + 7, and the change.
It traced cases by hand and in small Icarus simulations of the four input
stages, the allocator and an ideal atomic unit and coprocessors. The change is
not ready: it removes the Latency misses that it was made for and holds rule
5's counted bound in every case run, but two high faults are new.

===============================================  ========  ====================================================
case and failing trace                           severity  fix to carry into the next version
===============================================  ========  ====================================================
Atomics of two clusters pending while one of     high      Leave stages that have a fresh request out of the
them streams ordinary requests: the streaming              cross-stage atomic pick, or let a ready atomic on its
stage is first for the atomic unit but never               turn beat a fresh request. Test: one cluster
picks it (a fresh request always wins), and it             streaming with atomics of two clusters pending.
blocks the other stage; both atomics are still
queued 380 cycles later. Release 1.0 takes them
at once.
A request that missed n + 7 is passed by every   high      Bound the stage's own bypass (at most four cycles in
later request of its own stage, which all                  which a fresh request passes a waiting one with a
arrive fresh; 378 passed in 400 cycles. The                credit), and state rule 5's bound in cycles.
counted bound holds while "no input is
starved" fails.
An atomic whose stage waits at two busy ports    high      Let the atomic go on its turn after each port grant
waits 860 cycles: the stage is never last at               and count a take as a send of the cluster in rule 5.
both ports at once. Release 1.0 has the same
gap.
Loop from the match through the fresh-port read  medium    Register the head-age pairs next to the queue heads;
mux, waiting heads, pairwise age and choice                take the port order and the atomic pick off the loop;
back to the match: about 30 two-input levels               time it at synthesis and placement before routing.
against 11 to 16 before (hand count).
Throughput under random contention 2.67 sends    medium    Keep least-recently-served among a stage's waiting
per cycle against 3.01 before; stages ask for              ports and keep only the fresh bypass, or add a second
the same port, so another port idles.                      matching pass for stages that lost.
Interface: the first cycle of a request is       medium    Define the start cycle at the pins for every request
defined only under the Latency conditions, the             kind, the cycle of the credit, and what counts as a
credit's cycle is not named, an atomic take is             send; remove the "four grants" sentence.
not said to count, and the "four grants"
sentence contradicts the counted bound.
A refused atomic take (take not ready) still     low       Update the turn and order from the served grant.
ends the stage's turn and moves it behind.
===============================================  ========  ====================================================

Cases that held: a stage whose atomic pick loses falls back to its oldest port
in the same cycle; a two-port stage's counted wait stays within rule 5;
credits at zero give no grant and the first grant comes a cycle after the
credit returns; a reset in mid-traffic clears every allocator state with no X
and no request from before it; back-to-back atomics from one and from two
clusters are taken on consecutive cycles without fresh traffic; no
combinational loop (Verilator lint), no grant without a credit, no lost or
duplicated request.

The reference model was moved to check only the stated rules (the Latency
rule and rule 5 with a wait of at most four counted cycles after another
source takes the port at n + 7). On release 1.0 it fails seed 41 at cycle
33, the traced lost-pick case::

   Latency: request 8000000e of cluster 2 (key hash ff1aa347, group 0, accepted in cycle 26) was not on port 0 in cycle 33 (n + 7), which had a credit and no request of another source

Not done: the three directed tests, the sweep target, the mutants of the
changed lines, a run of the new bench against the changed RTL, and the
throughput sweep. The bench exits with code 0 after ``BENCH FAIL``, so a
sweep must judge each seed by its end line.

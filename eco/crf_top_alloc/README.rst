Crossbar allocator change for release 1.2
=========================================

``allocator.patch`` holds the change of the top's crossbar allocator for
release 1.2, written by ``git diff`` against the sources of release 1.1's
build and kept here as one patch. Make does not apply it. Release 1.1 is
built and signed off without it. To work on it, apply it to a branch::

   git apply eco/crf_top_alloc/allocator.patch

It changes the interface (Latency, Waiting at the top, rule 5), the
specification (Crossbar and allocators), ``crf_xbar_alloc``, ``crf_xbar_in``
and the wiring of ``crf_top``, and the design review. It brings the bench's
reference model onto the stated rules with six directed tests and a sweep of
the random test (``mk/bench.mk``), a per-cycle model of the pass order in the
allocator check (``tests/xbar_alloc``), and 18 mutants of the changed lines
(``tests/mutants/xbar_alloc``, ``make xbar-alloc-mutants``). The slice's RTL
is not touched. Its run records are:

=========================== ========================================================
record                      what it holds
=========================== ========================================================
``r35_allocator``           the change: marked arrivals first, bounded passing,
                            atomic offers from flops
``r36_wait_checks``         the reference model on the stated rules, directed tests
``r37_mutants``             the pass-order model, 13 mutants caught
``r38_review_fixes``        the fresh review's faults 1a and 3b fixed, the turn kept
                            per port, four new allocator scenarios, 18 mutants
``r40_latency_cover``       when the Latency rule covers a cluster again after a
                            late request, measured on both allocators
=========================== ========================================================

State of the patch, from those records and a trial on the layouts of release
1.1's build (r39):

* One fresh review, given only the requirements, the interface, the
  specification and the change, worked 12 cases through it. Its two high
  faults were a dropped atomic pick that blocked every take (1a, fixed) and
  released requests filling an input stage (3c, a slice-side limit that the
  interface now states as a condition of the Latency rule). Every case has a
  row in the design review.
* On the patch as kept here, the random test passes on seeds 1 to 300
  (18,375 requests judged at n + 7, none missed), the six directed tests
  pass, the allocator check passes its runs on seeds 1 to 20, and all 18
  mutants are caught. The bench's other 11 tests passed on the reference
  model's change and on the review fixes each before they were merged, and
  were not run on the merged patch. The random mean is 0.9121 against 0.9143 for release 1.0, and
  the workload figure 3.6004 requests/ns.
* The top synthesizes to 51,540 cells (+1.5%) and places at +81.0 ps of
  setup (release 1.1: +81.8 ps), with no allocator path among the worst.
  These trial stages ran at 3 and 4 threads on the slice of r39, not at the
  top's committed count.

Not yet done: a route of the changed top, the sign-off of its gate-level,
coverage and mutant sections, and the release run. Open weaknesses, listed in
the design review: the full input buffer (3c) needs the slice, a credit hold
has no bound in cycles while its port has no credit or the atomic unit is not
ready, and the holds cost an estimated 3.6 to 7% of a cluster's acceptance
rate under contention, which the interface's Throughput section does not
state.

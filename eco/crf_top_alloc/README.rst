Crossbar allocator change
=========================

``allocator.patch`` holds the change of the top's crossbar allocator, written
by ``git diff`` against the sources of commit 645efa3. It is applied to the
tree at commit 08f3471, whose parent 645efa3 is the commit at which the patch
applies (``git apply eco/crf_top_alloc/allocator.patch``). Neither make
nor CI reads it, and the tree no longer needs it. It is kept as the record of
the change as it was reviewed.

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

Before it was applied, the random test passed on seeds 1 to 300 with the
patch, the six directed tests and the allocator check passed, and all 18
mutants were caught (run records above). Its route, sign-off and the state of
its open findings are those of the tree, given in the top-level README and the
design review.

Crossbar allocator change for release 1.2
=========================================

``allocator.patch`` holds the change of the top's crossbar allocator for
release 1.2, written by ``git diff`` against the sources of release 1.1's
build and kept here as one patch. It changes the interface (Waiting at the
top, rule 5), ``crf_xbar_alloc``, ``crf_xbar_in`` and the wiring of
``crf_top``, the testbench's reference model with five directed tests of the
waits at the top, the random sweep targets of ``mk/bench.mk``, the allocator
check of ``tests/xbar_alloc``, the specification and the design review, and
adds its run records ``runs/r35_allocator.rst`` (the change) and
``runs/r36_wait_checks.rst`` (the reference model and tests). The slice's RTL is not touched.

Make does not apply it. Release 1.1 is built and signed off without it, and
the change has not yet had its fresh review, a flow run, or the gate-level,
coverage and mutant sections of the sign-off. To work on it, apply it to a
branch::

   git apply eco/crf_top_alloc/allocator.patch

Its records give what was run: the top's bench (15 of 15 items, 3.6004
requests/ns), the random test on seeds 1 to 300 with no failure (mean 0.9109
against 0.9143), six directed tests, and a trial synthesis of the top at
+1.4% cells. Two findings are open there. Read as written, the Latency rule
stops covering a cluster after its first late request, so the random test
judges few requests at n + 7 and release 1.0 no longer fails it (its
directed tests still fail on release 1.0). Nine of 13 mutants of the changed
allocator lines survive the directed tests and 20 seeds, because the stated
bounds (158 cycles, 427 for an atomic) are loose.

r01: trial synthesis and the choice of ENTRIES
==============================================

The slice was synthesized at both ends of the allowed range of ``ENTRIES`` to
set the parameter. Yosys read the RTL with ``read_slang``, flattened it, and
mapped it with ABC to the ASAP7 RVT SS Liberty. The register files are counted
as four cells.

========= ======== ======== ============ =========================================
ENTRIES   cells    flops    clock gates  standard-cell area (um2, macros excluded)
========= ======== ======== ============ =========================================
128       30,335   8,882    623          5,117
96        23,407   7,089    463          4,066
========= ======== ======== ============ =========================================

At 128 the largest units were the entry pool (11.7k cells), the key-order
table (8.1k) and the ready queues (5.6k). Both sizes lie above the
specification's estimate of 21,000 cells and below its ceiling of 42,000.
``ENTRIES`` is set to 96, the size nearest the estimate, and full rate then
holds for coprocessor latencies up to 85 cycles.

The project flow's own synthesis maps for delay at SS with LVT and RVT, and
gives more cells than this trial: 44,365 at 128 (run r02) and 34,504 at 96
(run r03).

The top's own logic was counted the same way with the slices as black boxes:
25,326 cells and 10,707 flops without the atomic unit, and about 16,300 cells
and 3,539 flops in the atomic unit. The plan estimated 17,000 cells for all of
it. The locked ceiling of 34,000 allows 51,000 cells in synthesis. Nothing was
added to reach a size, and no function was cut.

r47: release 1.1 candidate from an empty build folder
=====================================================

.. image:: top_final_r47.png
   :width: 600

*The top after its final stage in r47 (the register files and slices as blocks).*

Run r47 is the release 1.1 candidate build. A clean clone of
commit 93f9f31 was built into an empty build folder on a new machine with one
``make signoff THREADS=8 RECORD=1``, from 13:10 to 18:09 (299 minutes) UTC, with the
committed thread counts (slice 8, top 11). The commit holds the allocator
change (08f3471), the register slave's mend after a three-cycle reset
(8ba041c), the flat timing fixes of f5024f9, the flat timing check with hold at
SS (5d79898), the repeater swaps (1517a86, f388665) and the sizing ECO on the
final extraction (f5765c7). The release runs (``signoff run
signoff/NAME.toml --release``) ran on the same build, each with its own
``--out``.

Run r46, the same build at a0d1ad2 (whose flow and RTL are those of 93f9f31),
was under way on the machine before this one. It stopped with that machine
in the top's final ECO and left no files. Its slice was r44's stage for stage,
and its top, from a different global placement, read +1.9 ps after its global
route, -77.6 ps after routing and -81.4 ps after the setup ECO.

Result
------

Both levels pass the sign-off command in make's recorded runs and in the
release runs, every project check passes at both levels, flat timing with
hold at SS in both modes and both correlation checks among them, and the
random test passes on seeds 1 to 300. Commit 93f9f31 is release 1.1. The
top closes with little margin: +0.1 ps of setup in the flow's own timing and
+4.2 ps at sign-off, after its final ECO and the sizing ECO recovered a
setup collapse of the repair after routing (below).

==================================== ==========================================================
run                                  result
==================================== ==========================================================
slice sign-off (make, recorded)      ``SIGNOFF PASS crf_slice: 28 passed`` (record not applicable)
top sign-off (make, recorded)        ``SIGNOFF PASS crf_top: 29 passed`` (record not applicable)
slice ``--release``                  ``SIGNOFF PASS crf_slice: 29 passed``
top ``--release``                    ``SIGNOFF PASS crf_top: 30 passed``
project checks, slice                5 of 5 pass
project checks, top                  7 of 7 pass
random test, seeds 1 to 300          0 of 300 fail
==================================== ==========================================================

Order of the sign-off runs. While make built the top, the slice's sign-off
was run by hand with ``--record`` (``SIGNOFF PASS crf_slice: 28 passed``) and
then with ``--release`` (29 passed), each in its own folder under
``build/signoff``; a release run's record item compares its figures with
``runs/signoff.csv``, so it follows a recorded run. Make then ran both
recorded runs in its own order; its slice run gave the same figures. The
top's ``--release`` run was started about eight minutes after make's recorded
top run, so that its record item read the file that the recorded run had
written. The recorded runs changed ``runs/signoff.csv`` in these rows only:
``bench_random_requests_per_ns`` at both levels (0.8738 to 0.9678, the
allocator change), and at the top ``cell_area_um2``, ``hold_slack_ns``,
``power_mw``, ``setup_slack_ns``, ``synth_cells``, ``timed_endpoints`` and
``wire_length_um``.

The project checks were run twice on the same data: by hand in
``build/checks_early`` as soon as each level's final data stood, and by make
after the sign-off runs. Make's runs gave the same lines and figures as the
early runs in every check (compared for flat timing and correlation line by
line); the figures below are make's.

Stages
------

====================================  ============  ============  ============  ===========
stage (slow and fast corner)          slice r47     top r47       top r44       top slew r47
====================================  ============  ============  ============  ===========
synthesis, cells                      38,592        51,416        51,416
placed (ideal clocks)                 +81.7 ps      +80.2 ps      +80.2 ps      0
cts                                   +53.1 ps      +48.5 ps      +48.5 ps      5
cts hold                              +6.8 ps       +5.6 ps
guides_before_repair                  +28.0 ps      -22.5 ps      -31.6 ps      276
guides                                +27.6 ps      -32.1 ps      -4.4 ps       11
guides hold                           +4.3 ps       +0.8 ps       +0.7 ps
routed                                0 violations  0 violations  0 violations
repair_before (extracted)             -23.8 ps      -50.2 ps      -46.4 ps      76
setup_eco_before                      -23.5 ps      -389.3 ps     -312.6 ps     25
setup_eco                             +0.5 ps       -259.5 ps     -243.3 ps     25
final ECO, its own extraction         .             +7.9 ps       .             0
sizing ECO, before (read back)        .             -34.3 ps      .             0
final (after the sizing ECO)          +0.5 ps       +0.1 ps       .             0
final hold                            +6.0 ps       +6.0 ps       .
====================================  ============  ============  ============  ===========

The slice is r44's and r39's stage for stage. The top is r44's up to the clock
tree and differs from its global route on: the top's global placement is not
bit-identical between clean builds (r45), so the three clean builds r44, r46
and r47 of the same flow reached the global route at -4.4, +1.9 and
-32.1 ps. The top's detailed route took 42.5 minutes at 11 threads and left
no violation; the repair after routing added 94 slew buffers and 164 delay
cells and routed 252 changed nets and 6 nets with wire ends off their access
points again, with no ``DRT-1231`` and no retry. The setup ECO swapped
5,004 cells to SLVT.

As in r44, setup collapses in the repair after routing: its slew buffers on
the long nets between the atomic unit and the allocator (``wire25287`` and
``wire25271``, both ``BUFx16f``) drive routed trees much longer than their
loads' spread, and the worst path runs from ``u_atomic.take_ready`` through
both to the enables of the atomic unit's spare clock gate clones. The final
ECO split both nets (8 nets in all, 8 slew buffers and 2 delay cells, 13 nets
routed again with no violation). Its own session read +7.9 ps on its
extraction, and the sizing ECO, reading the same files back in a new session,
read -34.3 ps: the same in-session optimism as in r45, not traced. The sizing
ECO sized 6 cells up (among them ``place17904`` ``BUFx2`` SLVT to ``BUFx12f``
LVT and ``_82470_`` ``AND3x1`` SLVT to ``AND3x2`` LVT) and added 1 delay cell,
routed 14 changed nets with no violation, and the top ended at +0.1 ps of
setup and +6.0 ps of hold with no slew pin. The final swaps then found nothing
to swap. The worst path is still the one above; after the split,
``wire25287`` takes 106.2 ps to drive 11.7 fF, almost all of it its routed
wire to ``eco_slew_225516``.

Sign-off figures
----------------

======================== ==================================== =====================================
item                     slice                                top
======================== ==================================== =====================================
setup at SS              +0.8 ps (``s2_group[0]`` to          +4.2 ps (``u_atomic.take_ready`` to
                         ``u_ready_queue``)                   ``u_atomic.u_spare_gate``
                                                              ``.u_icg_clone_15/ENA``)
hold at SS               +18.1 ps                             +15.4 ps
hold at FF               +6.1 ps                              +4.9 ps
worst signal slew, SS    0.285 ns                             0.312 ns at ``wire19937/A`` (0.32)
clock pin slew at TT     44.2 ps                              58.8 ps (60)
port register skew, SS   31.4 ps                              34.5 ps (55.6)
static IR drop           0.36% VDD, 0.35% VSS                 1.06% VDD, 1.03% VSS
power, workload at TT    45.2 mW                              229.8 mW
cell area                6,134 um2                            10,877 um2
cells, own synthesis     38,588                               51,409
mutants (all, control)   29 of 30, 20 of 20                   28 of 30, 20 of 20
coverage (lines, br.)    100%, 100%                           98.3%, 98.8%
bench, gate level        15 of 15, 24 of 24                   15 of 15, 24 of 24
======================== ==================================== =====================================

The sign-off command counts cells in a synthesis of its own (38,588 and
51,409), which differs by a few cells from the flow's (38,592 and 51,416).
The mutant survivors are those argued before: slice 28 (r19) and top 14 and
19 (r19 and r43). The top's item ``hold/func/SS`` is the sign-off's hold at
SS on the slices' timing models; the flat check below judges it on the
slices' own extraction.

Flat timing
-----------

``check-top-flat-timing`` passes (the top and the four slice copies flat in
OpenSTA on both levels' final extraction)::

   mode   corner  check  WNS (ps)   TNS (ps)   failing endpoints
   func   slow    setup        0.1        0.0  0
   func   slow    hold        19.1        0.0  0
   func   fast    hold         5.8        0.0  0
   shift  slow    setup     4094.1        0.0  0
   shift  slow    hold        22.9        0.0  0
   shift  fast    hold         7.1        0.0  0
   slow corner: 43843 clock pins, insertion 383.6 to 476.3 ps, skew 92.7 ps
   fast corner: 43843 clock pins, insertion 248.1 to 324.9 ps, skew 76.8 ps

The earliest register is ``u_rsp_alloc.g_output[0].valid_out`` at 383.6 ps
(the final ECO's floor is 383 ps), and the latest a flop of ``u_slice0``'s
overflow table at 476.3 ps.

Correlation
-----------

=================== ===================================== ====================================
level               long nets within 20%, total           endpoints past their margin by 10 ps
=================== ===================================== ====================================
slice               94.1% of 4,292, +0.6%                 none at place (15,556) or tree (15,694)
top                 92.7% of 9,763, +0.2%                 none at place (32,533) or tree (33,536)
=================== ===================================== ====================================

Both checks read the global-route stage's own estimate (``guides_slow.spef``).

Other project checks
--------------------

=================== ======================================= =======================================
check               slice                                   top
=================== ======================================= =======================================
scan shift          40 of 40 chains                         216 of 216 chains
reset X             3 of 3 control outputs known            18 of 18 control outputs known
SLVT share          2.3% of 41,316 cells                    15.6% of 64,097 cells
outline             90.99 x 145.80 um, 1.60:1, 55.1%        506.79 x 202.50 um, 2.50:1, 65.1%
channels            .                                       10.53 um
=================== ======================================= =======================================

Random test
-----------

``make random-sweep`` on seeds 1 to 300 at 93f9f31 (its own bench folder, two
seeds at a time, beside the build): 0 of 300 failed, 18,186 requests judged at
n + 7, 681,016 not covered by the Latency rule's stated conditions, mean
0.9121 requests per ns per cluster, the same as at 7995919 (the RTL and the
bench have not changed since).

Not run
-------

* The hand-off views (``make views``) were not rebuilt from this build, and
  the integration notes' as-built figures and the slice model's distance from
  flat timing were not measured again on its layouts.
* The landing checks (``make test``) were not run on 93f9f31 itself; they
  passed 11 of 11 from a fresh clone of e25fc33 (its records on top of
  93f9f31, documents only) in 21.9 minutes, by ``.ci/run``.
* The in-session optimism of the final ECO (+7.9 ps in its session, -34.3 ps
  read back) is not traced; the sign-off and the flat timing check read the
  written files.

# Cabourg-CRF

Cabourg-CRF is the request-ordering fabric between the four engine clusters and
the four lookup coprocessors of one processing complex of a router network
processor. It keeps the requests of one cluster that share a flow key in arrival
order at the coprocessors, keeps atomic updates to one address from
overlapping, and retires responses in order within each thread group, at one
request and one response per cycle on every cluster link. It is built in ASAP7
for 900 MHz as two levels: the slice partition `crf_slice`, hardened once and
placed four times, and the top `crf_top` with the crossbar, the atomic unit and
the AHB-Lite register slave.

<img src="runs/top_final_r39.png" width="420" alt="crf_top after the final stage, run r39">

*`crf_top` after the final stage (run r39, commit 437a26b): the four slices in
a row, the crossbar strip above them, and the atomic unit and register slave
to the west.*

## Status

Release 1.0 (commit f934e2a, run r31) is the block's only release, and the
table below gives its figures. **It is not signed off**, because the
project's correlation check of long nets fails on it at both levels.

Release 1.1 is not cut. Its candidate run, r39, built commit 437a26b from an
empty build folder on a clean checkout with one `make signoff THREADS=8
RECORD=1` in 266.6 minutes (`runs/r39_release_candidate.rst`):

* **Both levels pass the sign-off command**: `SIGNOFF PASS crf_slice: 28
  passed` and `SIGNOFF PASS crf_top: 29 passed`, recorded in
  `runs/signoff.csv`. The release runs on the same build pass too
  (`SIGNOFF PASS crf_slice: 29 passed`, `SIGNOFF PASS crf_top: 30 passed`).
* **Both correlation checks pass** on the global-route stage's own estimate
  with this block's RC table: the slice holds 94.1% of 4,292 long nets within
  20% and +0.6% in total, the top 92.8% of 9,494 and +0.7%, and no endpoint
  that met its place or tree margin misses by more than 10 ps after
  extraction at either level.
* **The top's flat timing check fails**, so the release is not cut: one path
  into `u_slice3`'s reset register misses setup by 114.6 ps, and the flat
  skew is 103.6 ps against 100 ps. The slice's timing model gave its input
  pins no slew limit, and the top drove `u_slice3/rst_n` at 780 ps. The
  earliest top register sat alone on a branch net of the clock tree, which
  the final ECO's clock floor cannot raise. Both causes are fixed on main
  (f5024f9). A trial that ran the top's final stage of r39 again with the
  fixes (r41, `runs/r41_flat_fixes_trial.rst`) passes the flat timing check:
  setup +0.5 ps, skew 92.0 ps, no slew pin. A full build on the fixes has
  not run yet.
* Margins are thin. The slice's setup is +0.8 ps at sign-off (+35.2 ps in
  release 1.0). At the top, `wire18144/A` passes the sign-off at 0.320 ns
  against 0.32 ns while the flow's timer reads 322.9 ps, and the worst clock
  pin slew at TT is 58.7 ps against 60 ps, on the register that the new clock
  buffer now drives.
* Neither level's repair route stopped on pin access, so `route_repair.sh`
  ran no retry. The retry stays until a release run also routes without it.

Each level routes with its own committed thread count: the slice at 8 and
the top at 11 (`flow/LEVEL/config.tcl`). `THREADS` sets only the sign-off
command's jobs.

Release 1.2's allocator change is kept as a patch in `eco/crf_top_alloc`,
which make does not apply. It has had one fresh review, whose two faults in
the change are fixed; it passes the random test on seeds 1 to 300 and all 18
mutants of its lines are caught. It has not been routed.

The fixes of r29, each judged before the top was built again in r30:

* The register slave's read mux indexes the readable words instead of testing
  them in turn. The AHB read data paths, the top's worst in r28, gain about
  190 ps on the synthesized top. It is an RTL change after freeze, proven
  equivalent to the frozen RTL (`runs/r29_regs_equivalence.sh`).
* The crossbar allocator bounds a port request's wait to four grants to other
  sources, as the interface's rule 5 asks. The arbitration test passes on
  24 of 24 seeds (13 failed before), and throughput is unchanged. Also an RTL
  change after freeze, with a row in the design review.
* The top's grid is cut half a row inside the slices' halo, so that the
  strip's lowest `VSS` rails keep their vias (trial drop 2.53% to 0.58%).
* The repair after routing lays every net that it changed again on the routed
  wires, and on `DRT-1231` routes again in a new session before it routes the
  whole level.
* The bench's `key_table` test catches the two new mutant survivors.

The RTL was frozen at commit 4dea614; the two changes after it are listed in
`doc/design_review.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS crf_slice: 28 passed`, `SIGNOFF PASS crf_top: 29 passed`, one `make signoff` | r31, f934e2a |
| release bars (`--release`) | SIGNOFF PASS at both levels | slice `SIGNOFF PASS crf_slice: 29 passed`; top `SIGNOFF PASS crf_top: 30 passed` | r31, f934e2a |
| throughput, workload run | 3.6 requests/ns or more | 3.6004 requests/ns | r31 sign-off, f934e2a (both levels' bench) |
| bench runs | all pass | 15 of 15 at both levels; gate level 24 of 24 items at both levels | r31 sign-off, f934e2a |
| mutants, top | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20; survivors 14 and 18, argued in r19 | r31 sign-off, f934e2a |
| mutants, slice | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; survivor 28 argued (r19) | r31 sign-off, f934e2a |
| coverage | 90% of lines and branches | top 97.9% and 98.4%, slice 100% and 100% | r31 sign-off, f934e2a |
| slice setup and hold | met at sign-off | +35.2 ps at SS, +4.7 ps at FF | r31 sign-off, f934e2a (layout of r30) |
| top setup and hold | met at sign-off | +2.2 ps at SS, +6.0 ps at FF | r31 sign-off, f934e2a |
| slew | within the Liberty limits | both levels met; top's worst 0.304 ns at SS against 0.32 ns (58 pins over in r30) | r31 sign-off, f934e2a |
| static IR drop | 1% per rail in the slice, 2% at the top, 3% in sum | slice 0.39% VDD and 0.44% VSS, top 1.06% and 1.03%, sum 1.45% and 1.47% | r31 sign-off, f934e2a |
| DRC, LVS | clean | both levels pass; no routing violation at either level | r31 sign-off, f934e2a |
| insertion delay | at most 595 ps over both levels | 379.3 to 472.6 ps at SS, flat timing on both levels' extraction | r31, f934e2a |
| skew | within 100 ps | 93.3 ps at SS and 73.0 ps at FF, flat (103.0 ps in r30) | r31, f934e2a |
| flat setup and hold | met in both modes | setup +2.2 ps at SS, hold +6.0 ps at FF (functional) and +5.7 ps (shift) | r31, f934e2a |
| slice cells, synthesized | estimate 21,000, ceiling 42,000 | 38,588 (ENTRIES = 96) | r18, 868dfc7 |
| top's own cells, synthesized | estimate 42,000 (corrected at RTL freeze), ceiling 84,000 | 50,786 in the flow's synthesis | r30, 12b47e5 |
| slice outline | about 1.6:1 at 54% | 90.99 x 145.80 um core, 1.60:1, 55.1% | r31 check, f934e2a (layout of r30) |
| top outline | about 2.5:1, channels at most 12 um | 506.79 x 202.50 um core, 2.50:1, channels 10.53 um | r31 check, f934e2a |
| scan chains | at most 300 flops | slice 40 chains of at most 181 flops, top 216 chains of 180 to 263; every chain of both routed netlists shifts | r31 check, f934e2a |
| SLVT share | at most 35% | slice 2.6%, top 9.3% | r31 check, f934e2a |
| correlation, total | within 5% | slice +2.3%, top -0.6% | r31 check, f934e2a |
| correlation, long nets | 90% within 20% | slice 86.0%, top 78.1%; the best layer table holds 86.9% and 83.6% (r23, r25) | r31 check, f934e2a |
| correlation, endpoints | none 10 ps worse than its margin | slice none; top none | r31 check, f934e2a |

Closed in the first full pass: a clock tree in each slice that meets its
insertion budget (r17), a detailed route of the slice that converges in half an
hour (r18), the slice's scan enable slew and hold (r20), a clock tree for the
top from clock regions and a trunk (r21), the top's first detailed route, GDS
and whole sign-off run (r23), RTL freeze, and the project's own scan shift,
reset X, SLVT share, outline and channel checks on both levels.

Closed in this milestone so far (r28): the slice's rebuild with the current
route stages, signed off; the top's setup at the atomic unit's head data
(-64.5 ps), by a setup ECO that swaps cells on failing paths to their SLVT
flavour on the extracted wires; the top's VDD drop (2.40%), by M7 straps at the
M6 pitch and a denser M8 and M9 mesh; clock pin slew at TT; the two dangling
clock buffers; the M6 short at slice 1's edge; the flat setup miss of the scan
inputs (-302.7 ps), by buffering nets over 200 um; the cause of the gate-level
miss (r24, the RTL and the bench, not the netlist); landing checks in 19.5
minutes (CI); and the hand-off views (`make views`) with the slice timing
model's distance from flat timing. In r30 the landing checks passed 9 of 9
from a fresh clone in 31.7 minutes at 4 threads, beside the slice's and the
top's flow on the same machine.

Closed in r29 and r30: the slice's sign-off from an empty build folder, and
the cause of each of these top misses of r28, judged before routing and
confirmed by the top's sign-off of r31: the AHB read data setup (the read
mux), the `VSS` drop (the grid's cut on the slice halo), the arbitration rule
(the allocator) and the new mutant survivors (the bench).

Closed in r31: the top's slew (58 pins to none) and flat skew (103.0 ps to
93.3 ps), by the clock and slew ECO on the final top; one `make signoff` from
a clean checkout of one commit, with both levels signed off by the command and
every project check passing except correlation; the top's hand-off views
(`make views`) and the slice model's distance from flat timing on the current
layouts (`doc/integration.rst`); and the cause of the random test's latency
misses (`runs/r31_random_latency.rst`).

Closed in r39, from an empty build folder: the long-net correlation at both
levels with this block's RC table (slice 94.1%, top 92.8%, against 90%), the
top's slew pins of r34, by the long-net wire in the repairs after routing, and
a repair route with no pin-access stop at either level.

Open, with the reason:

* The top's flat timing (r39): setup -114.6 ps on one path and 103.6 ps of
  skew. The fixes on main pass it in the trial r41 on r39's route, and have
  not run in a build from the floorplan (above).
* The allocator of release 1.0, still on main, breaks the Latency rule when
  an input stage loses its atomic pick, and rule 5 at a stage with requests
  for two ports. Against the conditions that the allocator patch's interface
  states, release 1.0 fails 147 of seeds 1 to 300 of the random test. The fix is the patch in
  `eco/crf_top_alloc`, for release 1.2.
* The full input buffer of an input stage, found by the allocator review
  (case 3c): released requests waiting for a busy port can take a cluster's
  8 top-link credits, so a clear request misses n + 7. Its fix needs the
  slice. The interface states it as a condition of the Latency rule in the
  allocator patch, and release 1.0 has it too.

Every failing check of the current flow stands in `signoff/pending`.

The run table is in [runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is commit f934e2a, the commit of the `make signoff` run of r31 and
of the release runs (`signoff run signoff/NAME.toml --release`) on the same
build: `SIGNOFF PASS crf_slice: 29 passed` and `SIGNOFF PASS crf_top: 30 passed`. **It is not signed off**, because the project's
correlation check of long nets fails at both levels (above). The release run
reused the build folder of run r30, which make had built from an empty folder;
no stage's inputs had changed by content except the top's final stage, which
ran again with its ECO. The hand-off views are rebuilt from a clean checkout of
that commit with `make views` (into `build/views`).

## Using the repository

You need the installed tools of an ASAP7 machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and, for the protocol models only, rumur. `build/` is
where every result goes; make it a link to a cache folder if you like.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: testbench, mutants and coverage at both levels, the slice flow through detailed placement with its floorplan check, the slice's views, early sign-off of both levels |
| `make model` | builds and checks both Murphi models (outside CI) |
| `make slice-place`, `make slice-cts`, `make slice-guides`, `make slice-final` | the slice to a placed, clock-tree, globally routed or final database and GDS |
| `make top-place`, `make top-final` | the top on the slice's views, likewise |
| `make views` | the hand-off views of both levels from their final databases, in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | both levels from a clean checkout to their final databases, both sign-off runs and the project's own checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`model.rst`), the flow (`flow.rst`), the project's own checks (`checks.rst`)
and the integration notes (`integration.rst`).

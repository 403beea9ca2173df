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

Release 1.1 is not cut. Its first candidate run, r44 (`runs/r44_release_candidate.rst`),
built commit 89c342c from an empty build folder with one `make signoff
THREADS=8 RECORD=1`. The slice came out as in r39. The top missed setup by
243.3 ps after the repair after routing, whose `BUFx16f` slew buffers on two
long nets between the atomic unit and the allocator carry 132 and 153 ps of
routed wire. Run r45 (`runs/r45_final_eco.rst`) took that route on through the final
stage as a trial. With the flow of r44 the top ends at -75.0 ps, on one path
from `u_atomic.take_ready` through the allocator to the spare clock gates
whose only RVT cells were four `BUFx16f` repeaters, which the Vt swaps left
alone. Main now lets the swaps take repeaters of every size (1517a86,
f388665), which ends the same route at -1.0 ps with every cell of that path
SLVT, and adds a sizing ECO on the final extraction where setup still misses
(f5765c7), which ends it at +16.5 ps with hold at +6.0 ps. On that trial
layout, with r44's slice, the flat timing check passes (setup +0.5 ps, hold
+22.3 ps at SS and +6.0 ps at FF, skew 94.6 ps), and the sign-off command
passes every section that judges the layout (setup +19.1 ps, hold +4.7 ps,
DRC, LVS, IR, gate level), failing only `levels` and `record`, which need the
slice's own run in the same folder and a recorded run. These are trial figures from
r44's route, not from a build from the floorplan, so the top's setup stays
open until the next candidate is built from an empty folder
(`signoff/pending`, `top_slack`).
CI's test command passed at
2182cec (11 of 11 checks in 27.6 minutes at 4 threads, from a fresh clone
with an empty home). r44's checkout moved to 0c1806d
during the top's detailed route; the commits between change only the
testbench, the bench's make targets and run records, which no flow stage
reads. Main holds, for the next layout:

* the crossbar allocator change, applied from `eco/crf_top_alloc` (08f3471);
* the register slave's mend after a three-cycle reset (8ba041c), with the
  bench's test `reset` reading every register from cycle 1 after such a reset
  in mid-traffic and at power-up (`make case-bench-reset` shows it failing on
  the slave before the mend);
* the flat timing fixes of r41 (f5024f9) and a flat timing check that judges
  hold at SS as well as at FF;
* the reference model judging the Latency rule under the interface's stated
  conditions alone (`runs/r42_stated_conditions.rst`): seeds 1 to 300 of the
  random test pass on 0c1806d, with 18,186 requests judged at n + 7;
* test `registers` quiescing all four slices, which catches the top's new
  mutant survivor (`runs/r43_quiesce_survivor.rst`).

The latest full layout figures are still r39's (`runs/r39_release_candidate.rst`),
a clean build of 437a26b without those changes: both levels passed the
sign-off command and both correlation checks, and the top's flat timing check
failed (setup -114.6 ps into a slice's reset input, skew 103.6 ps).

Each level routes with its own committed thread count: the slice at 8 and
the top at 11 (`flow/LEVEL/config.tcl`). `THREADS` sets only the sign-off
command's jobs.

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

* The top's setup with the allocator change: r44's clean build ends at
  -75.0 ps after its final stage (r45). With the repeater swaps and the
  sizing ECO now on main, the same route ends at +16.5 ps in a trial; no
  build from the floorplan has run with them yet.
* The top's flat timing: it passes on r45's trial layout with the sizing
  (setup +0.5 ps, hold +22.3 ps at SS and +6.0 ps at FF, skew 94.6 ps), but
  no build from the floorplan has passed it since r39 (setup -114.6 ps, skew
  103.6 ps).
* The top's placement is not bit-identical between two clean builds at the
  same commit and thread count (r45): global placement at 11 threads differs
  by under 1 um of HPWL. The slice has repeated exactly so far.
* The final ECO's own session reads about 31 ps more setup slack on the worst
  path than a new session on the same written files (r45); the cause is not
  traced. The last swaps and the sizing ECO read the files back.
* Release 1.0's allocator breaks the Latency rule when an input stage loses
  its atomic pick, and rule 5 at a stage with requests for two ports. Under
  the interface's stated conditions, release 1.0 fails 144 of seeds 1 to 300
  of the random test. Main carries the fix, which no release has yet.
* The full input buffer of an input stage, found by the allocator review
  (case 3c): released requests waiting for a busy port can take a cluster's
  8 top-link credits, so a clear request misses n + 7. Its fix needs the
  slice. The interface states it as condition 5 of the Latency rule, and
  release 1.0 has it too.
* The Latency rule's key-table condition is read at the pins with a key in
  flight until its last request retires. The reference model counts every
  request as an arrival of its key (`runs/r42_stated_conditions.rst`), which
  the stated reading does not say; no run gives a different count either way.
  In the random test the key-table and reorder-slot conditions never excuse a
  request alone; only `key_table` and `slot_waiters` bring them about.
* The comment above the late-slot grant in `rtl/slice/crf_rob.sv` still calls
  the fixed priority fair, which the specification now corrects. The slice's
  RTL is left unchanged for this layout, so the comment waits for the next
  slice change.
* Test `reset` checks ERROR across a mid-traffic reset with no bad response
  in flight, so the rule that ERROR counts only a bad response after a reset
  rests on the power-up case from a ones or random start, which the
  sign-off's gate-level runs use and its RTL bench (zero start) does not.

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

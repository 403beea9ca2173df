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

<img src="runs/top_final_r48.png" width="420" alt="crf_top after the final stage, run r48">

*`crf_top` after the final stage (run r48, built from the flow of commit 6f07687): the four slices in
a row, the crossbar strip above them, and the atomic unit and register slave
to the west.*

## Status

Release 1.1's streams have two faults that neither the router nor the sign-off
command showed: the top's stream bends M6 at the register files' grid vias
(M6.AUX.3, first at (59.948, 28.833) um, 48 concave corners), and the top's
drawn M5 wires stop 13.0 nm short of the slices' drawn M5 at their top-edge
pins (840 places), the two joined only on the pin purpose. Both come from the
stream stage, not from the layout. Commit 6f07687 mends the stage
(`flow/scripts/gds.py`: each level's own via cells carry its name, and its pin
shapes are drawn on their metal too), and the project check `metal_shapes`
measures every M4 to M7 shape of each level's final stream for bends, side
gaps and end gaps (`doc/checks.rst`, Metal shapes). Run r48
(`runs/r48_stream_fixes.rst`) built both levels again from an empty build
folder, the top by `make top-final` and the sign-off runs by hand:

| r48 at 48a267c | slice | top |
|---|---|---|
| sign-off, recorded | `SIGNOFF PASS crf_slice: 28 passed` | `SIGNOFF PASS crf_top: 29 passed` |
| sign-off, `--release` | `SIGNOFF PASS crf_slice: 29 passed` | `SIGNOFF PASS crf_top: 30 passed` |
| project checks | 6 of 6 | 8 of 8 |
| metal shapes: bends, gaps | none; smallest end gaps 44.5, 48.2, 59.3 nm (M4 to M6) | none; smallest end gaps 44.5, 46.8, 50.0, 70.8 nm (M4 to M7) |
| setup at SS, hold at SS and FF (sign-off) | +0.8 ps, +18.1 ps, +6.1 ps | +6.1 ps, +18.9 ps, +5.9 ps |
| static IR drop (worse rail), power at TT | 0.36%, 45.2 mW | 1.06%, 229.6 mW |
| flat timing | . | setup +0.5 ps; hold +22.2 ps SS, +4.6 ps FF (func), +27.6 and +6.4 ps (shift); skew 91.1 ps SS, 77.5 ps FF; insertion 383.4 to 474.5 ps SS |
| correlation, long nets, total | 94.1% of 4,292, +0.6% | 92.9% of 9,783, +0.3% |

The stream stage of 93f9f31, run on r48's final DEF files, gives back both
faults (`metal_shapes` fails with 48 M6 bends and 840 M5 end gaps of 13.0 nm);
r48's streams have neither. The RTL is release 1.1's, and the random test was
not run again. Release 1.1.1 is commit 48a267c
(below). The table that follows gives release 1.1's figures (r47); r48's are
in the table above and in its record.

Release 1.1 is commit 93f9f31 (run r47, `runs/r47_release_candidate.rst`),
and the table below gives its figures. One `make signoff THREADS=8 RECORD=1`
built a clean clone of it from an empty build folder in 299 minutes: `SIGNOFF
PASS crf_slice: 28 passed` and `SIGNOFF PASS crf_top: 29 passed`, recorded in
`runs/signoff.csv`. The release runs on the same build (`signoff run
signoff/NAME.toml --release`) give `SIGNOFF PASS crf_slice: 29 passed` and
`SIGNOFF PASS crf_top: 30 passed`. Every project check passes at both levels
(`make checks-slice checks-top`, 5 of 5 and 7 of 7), among them the flat
timing check with hold at SS in both modes and both correlation checks, and
the random test passes on seeds 1 to 300 (`make random-sweep`). Release 1.1
carries, against release 1.0:

* the crossbar allocator change, applied from `eco/crf_top_alloc` (08f3471);
* the register slave's mend after a three-cycle reset (8ba041c), with the
  bench's test `reset` reading every register from cycle 1 after such a reset
  in mid-traffic and at power-up (`make case-bench-reset` shows it failing on
  the slave before the mend);
* the flat timing fixes of r41 (f5024f9) and a flat timing check that judges
  hold at SS as well as at FF (`make case-flat-timing-slow-hold` shows it
  failing on a bad input);
* the reference model judging the Latency rule under the interface's stated
  conditions alone (`runs/r42_stated_conditions.rst`): seeds 1 to 300 of the
  random test pass at 93f9f31, with 18,186 requests judged at n + 7;
* test `registers` quiescing all four slices, which catches the top's new
  mutant survivor (`runs/r43_quiesce_survivor.rst`);
* the Vt swaps of repeaters of every size (1517a86, f388665) and the sizing
  ECO on the final extraction (f5765c7), which close the top's setup.

The top closes with little margin: +0.1 ps of setup in the flow and +4.2 ps
at sign-off. Its repair after routing still drops setup to -389.3 ps with slew
buffers on the long nets between the atomic unit and the allocator, and the
final ECO and the sizing ECO win it back (r47). A clean build whose global
placement comes out differently may not close the same way (open list).

CI's test command (`.ci/run`, `make test THREADS=8`) passed at 3861de0: 13 of
13 checks in 27.6 minutes from a fresh clone with an empty home, beside the
top's route of r48. The commits after it change `flow/scripts/gds.py` (the
pin shapes), whose landing check `make gds-via-names-case` passed again at
6f07687, and records and documents; `.ci/run` was not run again on them.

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

The RTL was frozen at commit 4dea614; the changes after it are listed in
`doc/design_review.rst` (Changes after RTL freeze).

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS crf_slice: 28 passed`, `SIGNOFF PASS crf_top: 29 passed`, one `make signoff` from an empty build folder | r47, 93f9f31 |
| release bars (`--release`) | SIGNOFF PASS at both levels | slice `SIGNOFF PASS crf_slice: 29 passed`; top `SIGNOFF PASS crf_top: 30 passed` | r47, 93f9f31 |
| throughput, workload run | 3.6 requests/ns or more | 3.6004 requests/ns | r47, 93f9f31 sign-off (both levels' bench) |
| bench runs | all pass | 15 of 15 at both levels; gate level 24 of 24 items at both levels | r47, 93f9f31 sign-off |
| random test, seeds 1 to 300 | all pass | 0 of 300 fail; 18,186 requests judged at n + 7 | r47, 93f9f31 (`make random-sweep`) |
| mutants, top | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20; survivors 14 and 19, argued in r19 and r43 | r47, 93f9f31 sign-off |
| mutants, slice | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; survivor 28 argued (r19) | r47, 93f9f31 sign-off |
| coverage | 90% of lines and branches | top 98.3% and 98.8%, slice 100% and 100% | r47, 93f9f31 sign-off |
| slice setup and hold | met at sign-off | +0.8 ps at SS, +6.1 ps at FF, +18.1 ps at SS | r47, 93f9f31 sign-off |
| top setup and hold | met at sign-off | +4.2 ps at SS, +4.9 ps at FF, +15.4 ps at SS | r47, 93f9f31 sign-off |
| slew | within the Liberty limits | both levels met; top's worst 0.312 ns at SS against 0.32 ns | r47, 93f9f31 sign-off |
| static IR drop | 1% per rail in the slice, 2% at the top, 3% in sum | slice 0.36% VDD and 0.35% VSS, top 1.06% and 1.03%, sum 1.42% and 1.38% | r47, 93f9f31 sign-off |
| DRC, LVS | clean | both levels pass; no routing violation at either level | r47, 93f9f31 sign-off |
| insertion delay | at most 595 ps over both levels | 383.6 to 476.3 ps at SS, flat timing on both levels' extraction | r47, 93f9f31 |
| skew | within 100 ps | 92.7 ps at SS and 76.8 ps at FF, flat | r47, 93f9f31 |
| flat setup and hold | met in both modes, hold at SS and FF | setup +0.1 ps at SS; hold +19.1 ps at SS and +5.8 ps at FF (functional), +22.9 ps and +7.1 ps (shift) | r47, 93f9f31 |
| slice cells, synthesized | estimate 21,000, ceiling 42,000 | 38,592 (ENTRIES = 96) in the flow's synthesis | r47, 93f9f31 |
| top's own cells, synthesized | estimate 42,000 (corrected at RTL freeze), ceiling 84,000 | 51,416 in the flow's synthesis | r47, 93f9f31 |
| slice outline | about 1.6:1 at 54% | 90.99 x 145.80 um core, 1.60:1, 55.1% | r47, 93f9f31 check |
| top outline | about 2.5:1, channels at most 12 um | 506.79 x 202.50 um core, 2.50:1, channels 10.53 um | r47, 93f9f31 check |
| scan chains | at most 300 flops | slice 40 chains of at most 181 flops, top 56 chains of its own of at most 266 (216 with the slices'); every chain of both routed netlists shifts | r47, 93f9f31 check |
| SLVT share | at most 35% | slice 2.3%, top 15.6% | r47, 93f9f31 check |
| correlation, total | within 5% | slice +0.6%, top +0.2% | r47, 93f9f31 check |
| correlation, long nets | 90% within 20% | slice 94.1% of 4,292, top 92.7% of 9,763 | r47, 93f9f31 check |
| correlation, endpoints | none 10 ps worse than its margin | slice none; top none | r47, 93f9f31 check |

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

Closed in r47, from an empty build folder at 93f9f31 (release 1.1): the top's
setup with the allocator change (+4.2 ps at sign-off), the top's flat timing
with hold at SS (setup +0.1 ps, hold +19.1 ps at SS and +5.8 ps at FF, skew
92.7 ps), the register slave's counters and `ERROR` after a three-cycle
reset, and the Latency rule judged under its stated conditions alone.

Open, with the reason:

* The top's setup after the repair after routing: in each clean build with
  the allocator change (r44, r46, r47) the repair's slew buffers on the long
  nets between the atomic unit and the allocator drop the top to -243 to
  -389 ps, the setup ECO leaves it at -81 to -260 ps, and only the final ECO's
  split and the sizing ECO bring it back. In r47 the top ends at +0.1 ps in
  the flow and +4.2 ps at sign-off, so a build whose placement comes out
  differently may miss. Why the router lays those nets at nearly twice
  their Steiner length is not traced (`runs/r44_release_candidate.rst`).
* The top's placement is not bit-identical between two clean builds at the
  same commit and thread count (r45): global placement at 11 threads differs
  by under 1 um of HPWL, and r44, r46, r47 and r48 of the same flow reached
  the global route at -4.4, +1.9, -32.1 and -13.5 ps. The slice has repeated
  exactly so far.
* The final ECO's own session reads more setup slack on the worst path than a
  new session on the same written files: about 31 ps in r45, 42.2 ps in r47
  (+7.9 against -34.3 ps) and 42.9 ps in r48 (+5.6 against -37.3 ps). The
  cause is not traced. The sizing ECO and
  the last swaps read the files back, and the sign-off reads the files.
* The integration notes and the slice model's distance from flat timing
  still give release 1.0's as-built figures (r30, r31); they were not
  measured again on r47's layouts, and the hand-off views were not rebuilt
  from r47's build.
* Release 1.0's allocator breaks the Latency rule when an input stage loses
  its atomic pick, and rule 5 at a stage with requests for two ports. Under
  the interface's stated conditions, release 1.0 fails 144 of seeds 1 to 300
  of the random test. Release 1.1 carries the fix.
* The full input buffer of an input stage, found by the allocator review
  (case 3c): released requests waiting for a busy port can take a cluster's
  8 top-link credits, so a clear request misses n + 7. Its fix needs the
  slice. The interface states it as condition 5 of the Latency rule, and
  both releases have it.
* The Latency rule's key-table condition is read at the pins with a key in
  flight until its last request retires. The reference model counts every
  request as an arrival of its key (`runs/r42_stated_conditions.rst`), which
  the stated reading does not say; no run gives a different count either way.
  In the random test the key-table and reorder-slot conditions never excuse a
  request alone; only `key_table` and `slot_waiters` bring them about.
* The comment above the late-slot grant in `rtl/slice/crf_rob.sv` still calls
  the fixed priority fair, which the specification now corrects. The slice's
  RTL was left unchanged for release 1.1, so the comment waits for the next
  slice change.
* Test `reset` checks ERROR across a mid-traffic reset with no bad response
  in flight, so the rule that ERROR counts only a bad response after a reset
  rests on the power-up case from a ones or random start, which the
  sign-off's gate-level runs use and its RTL bench (zero start) does not.

* `metal_shapes` judges M4 to M7 for bends, spacing in any direction and
  end spacing only; the other rules of the kit's deck are judged by the
  sign-off command in its windows alone. How the sign-off command reads the
  pin purpose, which bridged the 13 nm gaps of release 1.1's streams, was not
  looked into.
* r48's machine has 47 GB: two sign-off runs beside the top's repair route
  (34 GB) ran it out of memory and the kernel killed the route, and the top's
  first `--release` run was killed beside the recorded run and the project
  checks. Both ran again alone or with less beside them (r48's record).

No check of the current flow fails at 48a267c, so `signoff/pending` is
empty.

The run table is in [runs/README.rst](runs/README.rst).

## Release 1.1.1

Release 1.1.1 is commit 48a267c: release 1.1's RTL, constraints and flow with
the stream stage mended (6f07687), and the `metal_shapes` check. Run r48 built
it from an empty build folder (make for the flow stages, the sign-off runs by
hand, each with its own `--out`): `SIGNOFF PASS crf_slice: 28 passed` and
`SIGNOFF PASS crf_top: 29 passed`, recorded in `runs/signoff.csv`, and the
release runs `SIGNOFF PASS crf_slice: 29 passed` and `SIGNOFF PASS crf_top: 30 passed`. Every
project check passes at both levels. Its layout is a new build, not release
1.1's layout streamed again: the top's global route and everything after it
differ (`runs/r48_stream_fixes.rst`). The hand-off views were not rebuilt
from r48's build; `make views` on a clean checkout of 48a267c builds them.

## Release 1.1

Release 1.1 is commit 93f9f31, the commit of the `make signoff THREADS=8
RECORD=1` run of r47, built from an empty build folder on a clean clone, and
of the release runs on the same build, each with its own `--out`: `SIGNOFF
PASS crf_slice: 29 passed` and `SIGNOFF PASS crf_top: 30 passed`. Every
project check passed on that build, and the random test passed on seeds 1 to
300 at that commit. The commits after it add the run's record, its figures in
`runs/signoff.csv` and documents only. The hand-off views were not rebuilt
from that build; `make views` on a clean checkout of 93f9f31 builds them.

Kept in the tree outside the build and CI, and not needed by this layout:
`eco/crf_top_alloc/allocator.patch`, the allocator change, which applies at
commit 645efa3 and is applied in the tree since 08f3471.

## Release 1.0

Release 1.0 is commit f934e2a, the commit of the `make signoff` run of r31 and
of the release runs (`signoff run signoff/NAME.toml --release`) on the same
build: `SIGNOFF PASS crf_slice: 29 passed` and `SIGNOFF PASS crf_top: 30 passed`. **It is not signed off**, because the project's
correlation check of long nets fails on it at both levels (slice 86.0%,
top 78.1%, against 90%, run r31), and its allocator breaks the Latency rule
and rule 5 (open list). The release run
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
| `make test` | the landing checks that CI runs: testbench, mutants and coverage at both levels, the metal shapes check and the stream stage's via names on small cases, the slice flow through detailed placement with its floorplan check, the slice's views, early sign-off of both levels |
| `make model` | builds and checks both Murphi models (outside CI) |
| `make slice-place`, `make slice-cts`, `make slice-guides`, `make slice-final` | the slice to a placed, clock-tree, globally routed or final database and GDS |
| `make top-place`, `make top-final` | the top on the slice's views, likewise |
| `make views` | the hand-off views of both levels from their final databases, in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | both levels from a clean checkout to their final databases, both sign-off runs and the project's own checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`model.rst`), the flow (`flow.rst`), the project's own checks (`checks.rst`)
and the integration notes (`integration.rst`).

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

<img src="runs/slice_routed_r18.png" width="180" alt="crf_slice after detailed routing, run r18">

*`crf_slice` after detailed routing (run r18): the four register files stand
against the long edges, the cluster link enters at the south.*

## Status

This is the first full pass, under way. **The slice is signed off:** its whole
sign-off run on the layout of r22 ends `SIGNOFF PASS crf_slice: 27 passed`
(run on commit 705d89d and recorded in `runs/signoff.csv`). The top has a clock
tree of its own design (clock regions and a trunk, r21) and a global route,
but no detailed route, GDS or whole sign-off run yet. **The design is
not signed off.** The RTL is frozen at commit 4dea614, as the specification
states.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, workload run | 3.6 requests/ns or more | 3.6004 requests/ns | r18, ca356c2 |
| bench runs | all pass | 12 of 12, and 24 of 24 gate-level items of the slice | slice sign-off, 705d89d |
| mutants, top | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20; 2 survivors argued | r19, 8b63080 |
| mutants, slice | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; 1 survivor argued | r19, 8b63080 |
| coverage | 90% of lines and branches | top 97.9% and 98.4%, slice 100% and 100% | r19, 8b63080 |
| slice setup slack at SS | met at sign-off | +26.5 ps, sign-off's run | r22, 705d89d |
| slice hold slack at FF | met at sign-off | +5.0 ps, sign-off's run | r22, 705d89d |
| slice slew | within the Liberty limits | met, worst 0.2825 ns at SS against 0.32 ns | r22, 705d89d |
| slice static IR drop | 1% per rail | 0.40% on VDD, 0.44% on VSS | r22, 705d89d |
| slice DRC, LVS | clean | clean; the DRC deck ran on 36 of the die's 150 windows, as sign-off draws them | r22, 705d89d |
| top setup slack at SS | met at sign-off | -5.0 ps at global route, in a trial with a full route after the repair (-234.9 ps with the incremental route of afbab78) | r21, trial for 2e1a8f9 |
| insertion delay | at most 595 ps over both levels | 290.6 to 411.7 ps at SS, flat timing on the top's route estimate and the slice's extraction; slice alone 216 ps at most | r21, afbab78 |
| skew | within 100 ps | 121.1 ps at SS and 85.8 ps at FF, flat timing on the top's route estimate; slice alone about 66 ps | r21, afbab78 |
| slice cells, synthesized | estimate 21,000, ceiling 42,000 | 38,588 (ENTRIES = 96) | r18, 868dfc7 |
| top's own cells, synthesized | estimate 17,000, ceiling 34,000 | 50,481 | r17, 9b71a76 |
| slice outline | about 1.6:1 at 54% | 90.99 x 145.80 um core, 1.60:1, 54.3% | r18, 868dfc7 |
| top outline | about 2.5:1, channels at most 12 um | 506.8 x 202.5 um core, channels 10.0 um | r18, 6b828d8 |
| scan chains | at most 300 flops | slice 40 of at most 181, top 56 of at most 263; the slice's 40 chains shift through its routed netlist | r22 layout, 705d89d |
| SLVT share | at most 35% | slice 2.6% after routing | r22 layout, 705d89d |
| correlation, slice | total within 5%; 90% of long nets within 20%; no endpoint 10 ps worse | -0.3%; 85.3%; none | r22 layout, 705d89d |

Closed in this pass: a clock tree in each slice that meets its insertion
budget (r17), a detailed route of the slice that converges in half an hour
(r18), the slice's scan enable slew and hold (r20) and its last slew pin
(r22), the slice's whole sign-off run, the top's request side at global route
(r16), tests for every mutant survivor that a pin can show (r19), a clock
tree for the top from clock regions and a trunk, which brings its hold after
repair from -111.5 ps to +5.2 ps (r21; skew across both levels is still
open), RTL freeze, and the project's own scan shift, reset X, SLVT share, outline and
correlation checks on the slice's routed data.

Open, with the reason:

* The top: after its new clock tree only the AHB read data misses setup, by
  16.6 ps, and hold is met. At global route, the route stage's hold repair and
  legalization turned -3.4 ps of setup into -234.9 ps, because the
  incremental route after the repair wound a 140 um two-pin net through the
  strip (665 guide boxes). A full route after the repair gave -5.0 ps of setup
  and -9.3 ps of hold in a trial, and the stage now does that (r21). Its
  detailed route, GDS, whole sign-off run and own checks follow.
* Skew across both levels: 121.1 ps at SS on the top's route estimate, flat
  timing (r21), against 100 ps. The trunk balances the middles of its
  branches; balancing their ends is the next change.
* Slice correlation: 85.3% of long nets within 20% of their extracted
  capacitance, against 90%. A layer RC table fitted on the slice alone reached
  89.8%; the table is to be fitted on both levels' routed databases and then
  read by the flow.
* The top's own 50,481 cells exceed the 34,000 that the specification's
  limits name, and lie within the 1.5 times (51,000) that sign-off's size
  check allows; that margin is thin.

Every failing item stands in `signoff/pending`.

The run table is in [runs/README.rst](runs/README.rst).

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
| `make signoff` | both levels from a clean checkout to their final databases, both sign-off runs and the project's own checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`model.rst`), the flow (`flow.rst`), the project's own checks (`checks.rst`)
and the integration notes (`integration.rst`).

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

<img src="runs/slice_placed_r15.png" width="180" alt="crf_slice after detailed placement, run r15">

*`crf_slice` after detailed placement (run r15): the four register files stand
against the long edges, the cluster link enters at the south.*

## Status

This is the first full pass, under way. Both levels are synthesized, placed
and clock-tree built at full size, and the slice is globally routed. The
slice's detailed route has not finished in this pass, so there is no GDS, no
final database and no whole sign-off run yet. **The design is not signed
off.** The RTL is not frozen.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, workload run | 3.6 requests/ns or more | 3.6004 requests/ns | r14, d90818b |
| bench runs | all pass | 12 of 12 | r14, d90818b |
| mutants, top | 26 of 30 and 14 of 20 caught | 26 of 30 and 19 of 20; 5 survivors listed | CI run of 9c8c29f |
| mutants, slice | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20; 4 survivors listed | CI run of 9c8c29f |
| coverage | 90% of lines and branches | top 97.5% and 98.2%, slice 100% and 100% | CI run of 9c8c29f |
| slice setup slack at SS | met at sign-off | +77.2 ps placed (ideal clocks), +0.1 ps after the tree, -0.6 ps at global route | r15, 5f7c3c8 |
| slice hold slack at FF | met at sign-off | +13.2 ps after the tree, -2.0 ps at global route | r15, 5f7c3c8 |
| top setup slack at SS | met at sign-off | +70.6 ps placed (ideal clocks); -164.5 ps at global route in the request allocator | r15, 798a5a5; r13, 1c25d35 |
| insertion delay | at most 595 ps over both levels | slice alone 319 to 391 ps at global route, over its 220 ps budget | r15, 5f7c3c8 |
| skew | within 100 ps | slice alone 71.8 ps | r15, 5f7c3c8 |
| slice cells, synthesized | estimate 21,000, ceiling 42,000 | 38,592 (ENTRIES = 96) | r10, 60301c7 |
| top's own cells, synthesized | estimate 17,000, ceiling 34,000 | 50,680 | r13, 1c25d35 |
| slice outline | about 1.6:1 at 54% | 90.8 x 145.5 um core, 52.5% after placement | r15, 5f7c3c8 |
| top outline | about 2.5:1, channels at most 12 um | 504.9 x 202.2 um core, 2.50:1, channels 10.0 um | r15, 798a5a5 |
| scan chains | at most 300 flops | slice 40 of at most 181, top 56 of at most 263 | r15 |
| SLVT share | at most 35% | slice 0.7%, top 5.2% after placement | r15 |
| detailed route, DRC, LVS, IR drop, correlation | clean, 3% | not reached | |

Closed in this pass: the second review's five cases (three ready queues with
turns and a bounded wait, the last free atomic index, tests for all of them),
the pipeline model with the atomic queue, better tests for the mutant
survivors, coverage in CI, the clock tree and global route stages with
content-based rebuilds, and the project's own check scripts (scan shift,
reset X, flat timing, SLVT share, outline, channels, correlation, RC table),
which have run on placed data only.

Open, with the reason:

* The slice's detailed route is slow and does not converge in its first
  passes: the first pass takes about 45 minutes at 9 threads and leaves some
  14,000 violations, most on M2. The flow stops after the router's second pass
  for now (run r15). GDS, final databases, the slice's views from its routed
  database and both whole sign-off runs follow it.
* The slice's clock tree has 319 to 391 ps of insertion delay against its
  budget of 220 ps, mostly in the buffers below its 463 clock gates, so
  the top's tree comes out over 595 ps.
* The top's request allocator misses setup by 164.5 ps at global route (runs
  r12, r13). Placement guides close it but break other paths.
* The top's own 50,680 cells exceed the 34,000 that the specification's
  limits name, and lie within the 1.5 times (51,000) that sign-off's size
  check allows; that margin is thin.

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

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

<img src="runs/slice_placed.png" width="180" alt="crf_slice after detailed placement, run r03">

*`crf_slice` after detailed placement (run r03): the four register files stand
against the long edges, the cluster link enters at the south.*

## Status

This is the trial netlist milestone. Both levels are synthesized and placed at
full size; the clock tree, routing, extraction and sign-off are not run yet.
**The design is not signed off.**

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, workload run | 3.6 requests/ns or more | 3.6004 requests/ns | r06, 580d239 |
| bench runs | all pass | 10 of 10 | r07, 3a4a69e |
| mutants | 26 of 30 and 14 of 20 caught | pass; 8 survivors listed | r08, a4541ac |
| slice setup slack at SS, placed, ideal clocks | about -55 ps or better at this stage | +81.8 ps | r03, 9e065e4 |
| top setup slack at SS, ideal clocks | about -55 ps or better at this stage | +47.2 ps placed, -92.8 ps at global route | r09, a4541ac |
| top global-route overflow | none | 0; 45% of the strip's tracks at its centre | r09, a4541ac |
| slice cells, synthesized | estimate 21,000, ceiling 42,000 | 34,504 (ENTRIES = 96) | r03, 9e065e4 |
| top's own cells, synthesized | estimate 17,000, ceiling 34,000 | 50,705 | r09, a4541ac |
| slice outline | about 1.6:1 at 54% | 88.0 x 140.9 um, 52.4% after placement | r03, 9e065e4 |
| top outline | about 2.5:1, channels at most 12 um | 493.5 x 197.6 um core, 2.50:1, channels 10.0 um | r09, a4541ac |
| scan chains | at most 300 flops | slice 40 of at most 178, top 56 of at most 260 | r03, r09 |
| SLVT share | at most 35% | slice 0.1%, top 4.4% | r03, r09 |
| insertion delay, skew, hold, IR drop, DRC, LVS, correlation | 595 ps, 100 ps, FF, 3% | not run | |

Closed at this milestone: the specification and interface, the review table,
both protocol models, the RTL of every unit, the testbench with its reference
model, the slice flow through detailed placement with its floorplan check, and
the top through global route on the slice's views. Open: the
top's request allocator, 93 ps short at global route; better tests for the
eight surviving mutants; coverage; and everything from the clock
tree on. The synthesized cell counts are well
above the plan's estimates. The top's own 50,705 cells exceed the 34,000 that
the specification's limits name, and lie within the 1.5 times (51,000) that
sign-off's size check allows; that margin is thin, and the top's area is an open
item. The run table
is in [runs/README.rst](runs/README.rst).

## Using the repository

You need the installed tools of an ASAP7 machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and, for the protocol models only, rumur. `build/` is
where every result goes; make it a link to a cache folder if you like.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: the testbench and mutants, the slice flow through detailed placement with its floorplan check, the slice's views, early sign-off of both levels |
| `make model` | builds and checks both Murphi models (outside CI) |
| `make slice-place` | the slice from synthesis to a detailed-placed, scan-stitched database |
| `make top-place` | the top through placement on the slice's views |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the review table (`design_review.rst`), the protocol models
(`model.rst`), the flow (`flow.rst`) and the integration notes
(`integration.rst`).

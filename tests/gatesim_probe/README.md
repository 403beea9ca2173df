# Top netlist simulation probe

These scripts run the project testbench on a gate-level netlist of crf_top in Verilator, with the four slices and
the register files as RTL, and compare every top flop between two netlists cycle by cycle. Clock gates are modelled
as a latch that is transparent while CLK is low, with GCLK = CLK & latch. The bench holds scan_en at 0.

## Building and running

You prepare the cell models once from the typical Liberty files of the kit, then a simulation copy of each netlist:

```
python3 tests/gatesim_probe/cell_models.py build/tech /var/cache/crf/gatesim/cells build/crf_top/*.v
python3 tests/gatesim_probe/sim_copy.py build/crf_top/final.v /var/cache/crf/gatesim/final.v
OPT=-O0 tests/gatesim_probe/verilator.sh final /var/cache/crf/gatesim/final.v 1
RUN=1 tests/gatesim_probe/verilator.sh final arbitration
```

A build takes about 4 minutes with `OPT=-O0` and about 18 minutes with the default `-O1`, and a run of
`+test=arbitration` takes a few seconds. `CELLS` selects another cell model file, for example one with a different
clock gate model, and `VERILATOR_EXTRA` passes further options.

To trace the flops, you write a wrapper top from the flop list and build with it:

```
grep -E '^\s*(DFF|SDF)\w+\s' build/crf_top/synth.v | awk '{print $2}' | sort > flops.txt
python3 tests/gatesim_probe/flop_probe.py final.v flops.txt probe_final.sv
OPT=-O0 TOP=gatesim_probe PROBE=$PWD/probe_final.sv tests/gatesim_probe/verilator.sh final_probe final.v 1
verilator_final_probe/bench +test=arbitration +flops=trace_final.txt
python3 tests/gatesim_probe/compare_flops.py flops.txt trace_synth.txt trace_final.txt
```

The trace holds the QN of every flop at each falling clock edge. `compare_flops.py` prints the first cycle that
differs and the flops that differ in it.

The netlist checks are `clock_sinks.py` (every sink of the clock network from clk, through buffers, inverters and
clock gates), `pin_sources.py` (the source of a pin of chosen cells, through buffers) and `undriven.py` (nets that
are read but have no driver).

## Results

The stage netlists were those of the flow build of Dec 20 and 21. Every run used Verilator 5.046.

| Netlist | Clock gate model | Options | `+test=arbitration` |
|---|---|---|---|
| RTL top | sensitivity list, blocking | `-O1` | 5472 cycles, PASS |
| synth.v | sensitivity list, blocking | `-O1` | 5472 cycles, PASS |
| final.v | sensitivity list, blocking | `-O1` | 5472 cycles, PASS |
| final.v | `always_latch`, blocking | `-O0` | 5472 cycles, PASS |
| final.v | `always_latch`, non-blocking | `-O0` | 5472 cycles, PASS |
| final.v | sensitivity list, blocking | `-O0 --threads 2` | 5472 cycles, PASS |

Random initial values (`+verilator+rand+reset+2`, seeds 1 and 2) gave the same result for synth.v and final.v. The
atomic, workload, group and registers tests also pass on both netlists with the same cycle counts.

The flop traces of synth.v and final.v agree in all 14690 top flops at every one of the 5473 sampled edges of the
arbitration test (317434 rows, `compare_flops.py` reports the traces identical). Both netlists contain the same
14690 flop instance names.

The clock network of final.v reaches 14690 flop clock pins, the four slice clocks and the clocks of the three
register files, through up to 17 buffers and clock gates, with no inverter on any path and no clock net on a data
pin. Every flop and clock gate SE pin is driven from scan_en through buffers, and no net that is read lacks a
driver.

## Open points

The failure of the arbitration test on final.v (5429 cycles, a cluster waiting for 5 grants) was not reproduced
here with any of the clock gate models above. Because the top flops match in every cycle, the netlist logic and
its clocking agree with synth.v under these models, and the difference must lie in a part of the other simulation
setup that these runs do not share, such as its simulator options or one of its models. The stage netlists between
synth.v and final.v were not simulated, because no stage failed.

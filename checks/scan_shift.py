#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "scan_shift"
SLICE_COUNT = 4

parser = argparse.ArgumentParser(description="Flush random data through every scan chain of a netlist")
parser.add_argument("--level", required=True, choices=["crf_slice", "crf_top"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
parser.add_argument("--slice-netlist", help="the slice netlist, for the top")
parser.add_argument("--slice-chains", help="the slice's scan_chains.txt, for the top")
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus",
                    help="verilator is two-state and shows no unknown values")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, rest = line.split(" ", 1)
            lengths[int(index)] = len(re.findall(r"\{[^}]*\}|\S+", rest))
    return lengths


def flop_count(path):
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"\s*SDF\w+\s", line))


# Read the chain lists
netlists = [args.netlist]
needed = [args.netlist, args.chains]
if args.level == "crf_top":
    if not args.slice_netlist or not args.slice_chains:
        netlist.fail(CHECK, "the top needs --slice-netlist and --slice-chains")
    netlists.append(args.slice_netlist)
    needed += [args.slice_netlist, args.slice_chains]
netlist.need_files(CHECK, needed)
os.makedirs(args.out, exist_ok=True)

expected = chain_lengths(args.chains)
if args.level == "crf_top":
    slice_lengths = chain_lengths(args.slice_chains)
    for copy in range(SLICE_COUNT):
        for chain, length in slice_lengths.items():
            expected[copy * len(slice_lengths) + chain] = length

# Count the scan flops of each netlist against its chain list
pairs = [(args.netlist, args.chains)] + ([(args.slice_netlist, args.slice_chains)] if args.level == "crf_top" else [])
for path, chains in pairs:
    flops, listed = flop_count(path), sum(chain_lengths(chains).values())
    print(f"{path}: {flops} scan flops, {listed} on the chains", flush=True)
    if flops != listed:
        netlist.fail(CHECK, f"{path} has {flops} scan flops but its chains list {listed}")

# Match the chains to the scan ports
ports = netlist.module_ports(args.netlist, args.level)
width = dict((name, size) for _, name, size in ports)["scan_in"]
if sorted(expected) != list(range(width)):
    netlist.fail(CHECK, f"the chain lists name {len(expected)} chains for {width} scan ports")
longest = max(expected.values())
cycles = 2 * longest + 40
print(f"{args.level}: {width} chains of {min(expected.values())} to {longest} flops, {cycles} shift cycles", flush=True)

# Write the testbench
trace = os.path.join(os.path.abspath(args.out), "trace.txt")
declarations, connections = netlist.testbench_ports(ports, {"rst_n": 1, "scan_en": 1, "ahb_hready": 1})
words = ", ".join(["$urandom"] * ((width + 31) // 32))
testbench = os.path.join(args.out, "scan_shift_tb.sv")
with open(testbench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  integer cycle;
  integer file;
  reg [{32 * ((width + 31) // 32) - 1}:0] pattern;

  {args.level} dut (
{connections}
  );

  initial begin
    file = $fopen("{trace}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      pattern = {{{words}}};
      scan_in = pattern[{width - 1}:0];
      #4;
      $fwrite(file, "%b %b\\n", scan_in, scan_out);
      clk = 1;
      #5;
      clk = 0;
      #1;
    end
    $fclose(file);
    $finish;
  end
endmodule
""")

# Build and run the simulation
models = netlist.cell_models(CHECK, args.out, args.tech, netlists)
netlists = netlist.simulation_copies(args.out, netlists)
if args.simulator == "verilator":
    objects = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "-j", "1", "--build-jobs", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift_tb",
               testbench] + models + netlists
    netlist.run(CHECK, command, os.path.join(args.out, "verilator.log"), args.timeout)
    print("built the simulation", flush=True)
    netlist.run(CHECK, [os.path.join(objects, "scan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                os.path.join(args.out, "simulation.log"), args.timeout)
else:
    simulation = os.path.join(args.out, "scan_shift.vvp")
    netlist.run(CHECK, ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", testbench] + models + netlists,
                os.path.join(args.out, "iverilog.log"), args.timeout)
    print("built the simulation", flush=True)
    netlist.run(CHECK, ["vvp", "-n", simulation], os.path.join(args.out, "simulation.log"), args.timeout)

# Read the trace, one row a cycle
inputs, outputs = [], []
with open(trace) as handle:
    for line in handle:
        source, sink = line.split()
        inputs.append(source[::-1])
        outputs.append(sink.lower()[::-1])
if len(inputs) != cycles:
    netlist.fail(CHECK, f"the trace has {len(inputs)} of {cycles} cycles")


def output_bit(row, bit):
    return outputs[row][bit]


# Find each chain's delay and inversion from scan_in to scan_out
failures = []
report = open(os.path.join(args.out, "chains.txt"), "w")
for chain in range(width):
    length = expected[chain]
    observed = [output_bit(row, chain) for row in range(cycles)]
    found = None
    for delay in range(1, cycles - 20):
        pairs = [(inputs[row - delay][chain], observed[row]) for row in range(delay, cycles)]
        for inversion in (0, 1):
            if all(seen == str(int(sent) ^ inversion) for sent, seen in pairs):
                found = (delay, inversion)
                break
        if found:
            break
    settled = observed[length:]
    if any(bit in "xz" for bit in settled):
        verdict = "unknown output"
    elif len(set(settled)) == 1:
        verdict = f"stuck at {settled[0]}"
    elif not found:
        verdict = "no shifted copy of the input"
    elif found[0] != length:
        verdict = f"length {found[0]}, expected {length}"
    elif found[1] != length % 2:
        verdict = f"{'odd' if found[1] else 'even'} inversion count, expected {'odd' if length % 2 else 'even'}"
    else:
        verdict = "ok"
    report.write(f"chain {chain:3d}: expected {length:3d} flops, {verdict}\n")
    if verdict != "ok":
        failures.append(f"chain {chain} {verdict}")
report.close()

print(f"{width - len(failures)} of {width} chains shift correctly", flush=True)
for line in failures[:20]:
    print("  " + line)
if failures:
    netlist.fail(CHECK, f"{len(failures)} broken chains, first {failures[0]}")
print(f"CHECK {CHECK} PASS")

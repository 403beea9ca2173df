#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "reset_x"
CONTROL = re.compile(r"(valid|credit|hreadyout|hresp)$")

parser = argparse.ArgumentParser(description="Four-state simulation of a netlist through reset with idle inputs")
parser.add_argument("--level", required=True, choices=["crf_slice", "crf_top"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--slice-netlist", help="the slice netlist, for the top")
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", required=True)
parser.add_argument("--reset-cycles", type=int, default=3)
parser.add_argument("--idle-cycles", type=int, default=20)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

# Find the control outputs
netlists = [args.netlist]
if args.level == "crf_top":
    if not args.slice_netlist:
        netlist.fail(CHECK, "the top needs --slice-netlist")
    netlists.append(args.slice_netlist)
netlist.need_files(CHECK, netlists)
os.makedirs(args.out, exist_ok=True)
ports = netlist.module_ports(args.netlist, args.level)
controls = [name for direction, name, _ in ports if direction == "output" and CONTROL.search(name)]
if not controls:
    netlist.fail(CHECK, "no control outputs found")
print(f"{args.level}: {len(controls)} control outputs, rst_n low for {args.reset_cycles} cycles, "
      f"then {args.idle_cycles} idle cycles", flush=True)

# Write the testbench
declarations, connections = netlist.testbench_ports(ports, {"rst_n": 0, "scan_en": 0, "ahb_hready": 1})
probes = "\n".join(f'      if (^{name} === 1\'bx) $display("UNKNOWN %0d {name}", cycle);' for name in controls)
testbench = os.path.join(args.out, "reset_x_tb.v")
with open(testbench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module reset_x_tb;
{declarations}
  integer cycle;

  {args.level} dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
    repeat ({args.reset_cycles}) @(posedge clk);
    #1 rst_n = 1;
    for (cycle = 1; cycle <= {args.idle_cycles}; cycle = cycle + 1) begin
      @(negedge clk);
{probes}
      $display("CYCLE %0d", cycle);
    end
    $finish;
  end
endmodule
""")

# Build and run the simulation
models = netlist.cell_models(CHECK, args.out, args.tech, netlists)
netlists = netlist.simulation_copies(args.out, netlists)
simulation = os.path.join(args.out, "reset_x.vvp")
netlist.run(CHECK, ["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", testbench] + models + netlists,
            os.path.join(args.out, "iverilog.log"), args.timeout)
print("built the simulation", flush=True)
log = os.path.join(args.out, "simulation.log")
netlist.run(CHECK, ["vvp", "-n", simulation], log, args.timeout)

# Judge every cycle after the release
unknown = {}
cycles = 0
with open(log) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["UNKNOWN"]:
            unknown.setdefault(fields[2], []).append(int(fields[1]))
        elif fields[:1] == ["CYCLE"]:
            cycles = int(fields[1])
if cycles != args.idle_cycles:
    netlist.fail(CHECK, f"the simulation stopped after {cycles} of {args.idle_cycles} cycles")
with open(os.path.join(args.out, "unknown.txt"), "w") as handle:
    for name in controls:
        handle.write(f"{name}: {'unknown in cycles ' + str(unknown[name]) if name in unknown else 'known'}\n")
print(f"{len(controls) - len(unknown)} of {len(controls)} control outputs known in every idle cycle", flush=True)
for name, where in sorted(unknown.items())[:20]:
    print(f"  {name} unknown in {len(where)} cycles, last {max(where)}")
if unknown:
    netlist.fail(CHECK, f"{len(unknown)} control outputs unknown after reset, first {sorted(unknown)[0]}")
print(f"CHECK {CHECK} PASS")

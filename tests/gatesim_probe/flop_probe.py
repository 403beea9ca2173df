#!/usr/bin/env python3
# Wrapper top that writes every top flop's output once a cycle

import re
import sys

netlist, flop_list, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(flop_list) as handle:
    flops = [line.strip() for line in handle if line.strip()]

# Check the names against the netlist
with open(netlist) as handle:
    present = set(re.findall(r"^\s*(?:DFF|SDF)\w+\s+(\S+)", handle.read(), re.M))
missing = [name for name in flops if name not in present]
if missing:
    sys.exit(f"{len(missing)} flops missing from {netlist}, first {missing[0]}")

# Write the states at each falling clock edge, 256 flops a line
lines = []
for start in range(0, len(flops), 256):
    group = flops[start:start + 256]
    terms = ", ".join(f"bench.dut.{name} .QN" for name in group)
    lines.append(f'      $fwrite(file, "%0d {start} %b\\n", bench.cycle, {{{terms}}});')
body = "\n".join(lines)
with open(target, "w") as handle:
    handle.write(f"""module gatesim_probe;
  crf_tb bench ();
  integer file;
  string path;

  initial begin
    if (!$value$plusargs("flops=%s", path)) path = "flops.txt";
    file = $fopen(path, "w");
  end

  always @(negedge bench.clk) begin
    if (bench.cycle >= 0) begin
{body}
    end
  end
endmodule
""")
print(f"{len(flops)} flops probed", flush=True)

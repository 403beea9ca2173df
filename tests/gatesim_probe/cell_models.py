#!/usr/bin/env python3
# Cell models for netlist simulation

import os
import re
import subprocess
import sys

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

tech, out = sys.argv[1], sys.argv[2]
netlists = sys.argv[3:]
os.makedirs(out, exist_ok=True)
models = os.path.join(out, "cell_models.v")

# Read the typical Liberty files
script = os.path.join(out, "cell_models.tcl")
with open(script, "w") as handle:
    handle.write("yosys -import\n")
    handle.write(f"source {tech}/tech.tcl\n")
    handle.write("foreach file $liberty(typical) {\n")
    handle.write("  if {[string match *fakeregfile* $file]} continue\n")
    handle.write("  read_liberty -ignore_miss_func -ignore_miss_dir $file\n")
    handle.write("}\n")
    handle.write(f"write_verilog -noattr {models}\n")
print("reading Liberty", flush=True)
subprocess.run(["yosys", "-q", "-c", script], check=True)

# Add clock gates and empty physical cells
with open(models) as handle:
    defined = set(re.findall(r"^module (\S+?)\(", handle.read(), re.M))
masters = {}
pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
for path in netlists:
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                masters[match.group(1)] = masters.get(match.group(1), False) or match.group(3) not in ("", ")")
extra = []
for master, connected in sorted(masters.items()):
    if master in defined or master in ("crf_slice", "fakeregfile_64x64", "fakeregfile_128x64"):
        continue
    if master.startswith("ICG"):
        extra.append(ICG_MODEL.format(name=master))
    elif not connected:
        extra.append(f"module {master} ();\nendmodule\n")
    else:
        sys.exit(f"no model for {master}")
with open(models, "a") as handle:
    handle.write("\n" + "\n".join(extra))
print(f"{len(defined)} cells from Liberty, {len(extra)} added", flush=True)

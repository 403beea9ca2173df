# Netlist simulation helpers

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.sv")))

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


def fail(check, reason):
    print(f"CHECK {check} FAIL: {reason}", flush=True)
    sys.exit(1)


def need_files(check, paths):
    for path in paths:
        if not path or not os.path.isfile(path):
            fail(check, f"missing file {path}")


def run(check, command, log, timeout):
    print("running: " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(check, f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        fail(check, f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(check, f"{command[0]} exited with {result.returncode}, see {log}")


def module_ports(netlist, module):
    """Ports of one module as (direction, name, width), in declaration order."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = int(msb) - int(lsb) + 1 if msb else 1
                ports.append((direction, name, width))
    if not ports:
        raise ValueError(f"no module {module} in {netlist}")
    return ports


def used_masters(netlists):
    """Masters instantiated in the netlists, each with whether any instance connects a pin."""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
    keywords = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = pattern.match(line)
                if not match or match.group(1) in keywords:
                    continue
                connected = match.group(3) not in ("", ")")
                masters[match.group(1)] = masters.get(match.group(1), False) or connected
    return masters


def cell_models(check, work_dir, tech_dir, netlists):
    """Write the kit's cells from Liberty (typical corner), own clock gate models and empty physical cells."""
    models = os.path.join(work_dir, "cell_models.v")
    script = os.path.join(work_dir, "cell_models.tcl")
    with open(script, "w") as handle:
        handle.write("yosys -import\n")
        handle.write(f"source {tech_dir}/tech.tcl\n")
        handle.write("foreach file $liberty(typical) {\n")
        handle.write("  if {[string match *fakeregfile* $file]} continue\n")
        handle.write("  read_liberty -ignore_miss_func -ignore_miss_dir $file\n")
        handle.write("}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    run(check, ["yosys", "-q", "-c", script], os.path.join(work_dir, "cell_models.log"), 600)

    # Give every clock gate of the netlists its own model, which read_liberty leaves out
    with open(models) as handle:
        defined = set(re.findall(r"^module (\S+?)\(", handle.read(), re.M))
    defined |= {"fakeregfile_128x64", "fakeregfile_64x64", "crf_slice"}
    extra = []
    for master, connected in sorted(used_masters(netlists).items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif not connected:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(check, f"no simulation model for {master}")
    with open(models, "a") as handle:
        handle.write("\n" + "\n".join(extra))
    print(f"cell models: {len(defined)} from Liberty and the macro models, {len(extra)} written here", flush=True)
    return [models] + MACRO_MODELS


def rename_clashing_instances(source, target):
    """Copy a netlist, renaming instances that share a name with a net, which Icarus rejects."""
    with open(source) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    clashes = 0

    def rename(match):
        nonlocal clashes
        if match.group(2) not in nets:
            return match.group(0)
        clashes += 1
        return f"{match.group(1)}{match.group(2)}_cell ("

    text = re.sub(r"^(\s*[A-Za-z][A-Za-z0-9_]*\s+)([A-Za-z_][A-Za-z0-9_$]*)\s*\(", rename, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    return clashes


def simulation_copies(work_dir, netlists):
    """Copies of the netlists that the simulators accept."""
    copies = []
    for source in netlists:
        level = os.path.basename(os.path.dirname(os.path.abspath(source)))
        copy = os.path.join(work_dir, f"{level}_{os.path.basename(source)}")
        clashes = rename_clashing_instances(source, copy)
        if clashes:
            print(f"note: {source} has {clashes} instances named like a net, renamed in the copy", flush=True)
        copies.append(copy)
    return copies


def testbench_ports(ports, values):
    """Declarations and connections for every port, each input held at its value from values or else at zero."""
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            declarations.append(f"  reg {vector}{name} = {values.get(name, 0)};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(declarations), ",\n".join(connections)

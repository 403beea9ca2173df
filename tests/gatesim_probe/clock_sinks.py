#!/usr/bin/env python3
# Clock network sinks of a top netlist

import collections
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
body = text[text.index(";", text.index("module ")) + 1:]

# Parse instances into master, name and pin connections
instances = {}
for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.M | re.S):
    master, name, pins = match.groups()
    if master in ("module", "wire", "input", "output", "assign"):
        continue
    connections = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
        connections[pin.group(1)] = re.sub(r"\s+", "", pin.group(2))
    instances[name] = (master, connections)
assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M)
print(f"{len(instances)} instances, {len(assigns)} assigns", flush=True)

loads = collections.defaultdict(list)
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        if pin not in ("Y", "GCLK", "QN", "Q", "CON", "SN", "scan_out") :
            loads[net].append((name, master, pin))
for target, source in assigns:
    loads[source].append(("assign " + target, "assign", ""))

# Walk the clock network from clk through buffers, inverters and clock gates
seen = {"clk": (0, 0)}
queue = ["clk"]
odd = []
ends = collections.Counter()
while queue:
    net = queue.pop()
    depth, inversions = seen[net]
    for name, master, pin in loads[net]:
        connections = instances.get(name, (None, {}))[1]
        if master == "assign":
            output = name.split()[1]
            step = 0
        elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
            output = connections.get("Y")
            step = 1 if master.startswith("INV") else 0
        elif master.startswith("ICG") and pin == "CLK":
            output = connections.get("GCLK")
            step = 0
        else:
            ends[(master.split("_")[0], pin)] += 1
            if pin not in ("CLK", "clk", "wclk", "rclk") or inversions % 2:
                odd.append((net, name, master, pin, depth, inversions))
            continue
        if output and output not in seen:
            seen[output] = (depth + 1, inversions + step)
            queue.append(output)

print(f"{len(seen)} clock nets, deepest {max(d for d, _ in seen.values())}")
for (master, pin), count in sorted(ends.items()):
    print(f"  sink {master}.{pin}: {count}")
print(f"{len(odd)} sinks off a clock pin or behind an odd inversion count")
for item in odd[:40]:
    print("  ", item)

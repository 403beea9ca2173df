#!/usr/bin/env python3
# Sources of chosen pins, traced back through buffers

import collections
import re
import sys

path, masters, pin_name = sys.argv[1], sys.argv[2], sys.argv[3]
with open(path) as handle:
    text = handle.read()
body = text[text.index(";", text.index("module ")) + 1:]

instances = {}
for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.M | re.S):
    master, name, pins = match.groups()
    if master in ("module", "wire", "input", "output", "assign"):
        continue
    connections = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
        connections[pin.group(1)] = re.sub(r"\s+", "", pin.group(2))
    instances[name] = (master, connections)

driver = {}
for name, (master, connections) in instances.items():
    for pin in ("Y", "GCLK", "QN", "Q", "CON", "SN"):
        if pin in connections:
            driver[connections[pin]] = (name, master)


def source(net):
    steps = 0
    while net in driver and driver[net][1].startswith(("BUF", "HB")):
        net = instances[driver[net][0]][1]["A"]
        steps += 1
    kind = driver[net][1] if net in driver else "port or undriven"
    return net, kind, steps


counts = collections.Counter()
examples = {}
for name, (master, connections) in instances.items():
    if not re.match(masters, master) or pin_name not in connections:
        continue
    net, kind, steps = source(connections[pin_name])
    key = (net if kind == "port or undriven" else kind.split("_")[0] + ":" + net[:40])
    counts[key] += 1
    examples.setdefault(key, name)
for key, count in counts.most_common(30):
    print(f"{count:6d} {key}   e.g. {examples[key]}")

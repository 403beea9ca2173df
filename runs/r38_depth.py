#!/usr/bin/env python3
# Gate depth of a Yosys JSON netlist

import collections
import json
import sys

if len(sys.argv) < 3:
    sys.exit("usage: r38_depth.py NETLIST MODULE [INPUT ...]")
netlist, top = sys.argv[1:3]
starts = sys.argv[3:]
module = json.load(open(netlist))["modules"][top]
sys.setrecursionlimit(100000)

# Name each bit after a public net where one exists, an internal one before a port
ports = set(module["ports"])


def rank(name):
    return (2 if name.startswith("$") else 1 if name in ports else 0, len(name))


names = {}
bits_of = collections.defaultdict(set)
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            bits_of[name].add(bit)
            if bit not in names or rank(name) < rank(names[bit]):
                names[bit] = name

# Collect the gates and the register inputs
drivers = {}
register_inputs = []
for cell in module["cells"].values():
    kind = cell["type"]
    pins = cell["connections"]
    if "FF" in kind or "DLATCH" in kind:
        for pin in ("D", "E", "R", "S"):
            register_inputs += [(bit, pins["Q"][0]) for bit in pins.get(pin, [])]
        continue
    if not kind.startswith("$_"):
        sys.exit(f"unmapped cell {kind} in {netlist}")
    inputs = [bit for pin, way in cell["port_directions"].items() if way == "input" for bit in pins[pin]]
    cost = 0 if kind in ("$_NOT_", "$_BUF_") else 1
    for pin, way in cell["port_directions"].items():
        if way == "output":
            for bit in pins[pin]:
                drivers[bit] = (inputs, cost)

# Depth of a bit from the registers and inputs, or only from one named input
depths = {}


def depth(bit, start=None):
    key = (bit, start)
    if key not in depths:
        if bit not in drivers:
            depths[key] = 0 if start is None or bit in bits_of[start] else None
        else:
            inputs, cost = drivers[bit]
            found = [value for value in (depth(item, start) for item in inputs) if value is not None]
            depths[key] = max(found) + cost if found else None
    return depths[key]


def reach(start=None):
    registers = collections.defaultdict(int)
    outputs = collections.defaultdict(int)
    for bit, register in register_inputs:
        value = depth(bit, start)
        if value is not None:
            name = names.get(register, "?")
            registers[name] = max(registers[name], value)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                value = depth(bit, start)
                if value is not None:
                    outputs[name] = max(outputs[name], value)
    deepest = sorted(registers.items(), key=lambda item: -item[1])[:6]
    deepest += sorted((("output " + name, value) for name, value in outputs.items()), key=lambda item: -item[1])
    return ", ".join(f"{name} {value}" for name, value in deepest)


print(f"depth: {top}: {reach()}")
for start in starts:
    print(f"depth: {top} from {start}: {reach(start) or 'nothing'}")

#!/usr/bin/env python3
# Netlist copy that the simulators accept

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Rename instances that share a name with a net
nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
clashes = 0


def rename(match):
    global clashes
    if match.group(2) not in nets:
        return match.group(0)
    clashes += 1
    return f"{match.group(1)}{match.group(2)}_cell ("


text = re.sub(r"^(\s*[A-Za-z][A-Za-z0-9_]*\s+)([A-Za-z_][A-Za-z0-9_$]*)\s*\(", rename, text, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{source}: {clashes} instances renamed", flush=True)

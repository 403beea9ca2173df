#!/usr/bin/env python3
# Extraction of other nets

import random
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rc_table_shuffled_spef.py SPEF OUTPUT")
source, target = sys.argv[1:]

# Give each net's parasitics to another, as a stale extraction would
with open(source) as handle:
    lines = handle.readlines()
positions = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
names = [lines[index].split()[1] for index in positions]
shuffled = names[:]
random.Random(1).shuffle(shuffled)
for index, name in zip(positions, shuffled):
    fields = lines[index].split()
    lines[index] = " ".join([fields[0], name] + fields[2:]) + "\n"
if not positions:
    sys.exit(f"no net in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"Gave {len(positions)} nets each other's parasitics in {target}")

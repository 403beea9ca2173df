#!/usr/bin/env python3
# One net's parasitics dropped from a SPEF

import sys

if len(sys.argv) != 4:
    sys.exit("usage: flat_timing_dropped_net.py SPEF OUTPUT NET")
source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]

# Skip the net's D_NET block, looked up through the name map
names = {}
dropped = 0
inside = False
in_map = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
        if fields[:1] == ["*D_NET"]:
            in_map = False
            inside = names.get(fields[1], fields[1]).replace("\\", "") == net
            dropped += inside
        if not inside:
            writer.write(line)
        if inside and fields[:1] == ["*END"]:
            inside = False
if dropped == 0:
    sys.exit(f"no net {net} in {source}")
print(f"Dropped the parasitics of {net} from {target}")

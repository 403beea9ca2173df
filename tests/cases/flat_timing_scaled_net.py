#!/usr/bin/env python3
# One net's capacitance scaled in a SPEF

import sys

if len(sys.argv) != 5:
    sys.exit("usage: flat_timing_scaled_net.py SPEF OUTPUT NET FACTOR")
source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Map the net's name to its index, where the SPEF has a name map
names = {}
scaled = 0
inside = False
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            section = "map"
        elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
        if fields[:1] == ["*D_NET"]:
            section = None
            inside = names.get(fields[1], fields[1]).replace("\\", "") == net
            if inside:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
        elif fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = fields[0]
        elif inside and section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writer.write(line)
if scaled == 0:
    sys.exit(f"no capacitance of net {net} in {source}")
print(f"Scaled {scaled} capacitances of {net} by {factor} in {target}")

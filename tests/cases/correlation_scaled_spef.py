#!/usr/bin/env python3
# Every capacitance scaled in a SPEF

import sys

if len(sys.argv) != 4:
    sys.exit("usage: correlation_scaled_spef.py SPEF OUTPUT FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Scale the ground and coupling capacitances of every net
scaled = 0
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"], ["*D_NET"]):
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writer.write(line)
if scaled == 0:
    sys.exit(f"no capacitance in {source}")
print(f"Scaled {scaled} capacitances by {factor} in {target}")

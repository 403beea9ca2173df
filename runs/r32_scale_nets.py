#!/usr/bin/env python3
# Capacitance of named nets scaled in a SPEF

import sys

src, dst = sys.argv[1], sys.argv[2]
factors = dict((sys.argv[i], float(sys.argv[i + 1])) for i in range(3, len(sys.argv), 2))
current = None
section = None
with open(src) as reader, open(dst, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            current = fields[1]
            section = "net"
            if current in factors:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factors[current]:g}\n"
        elif fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            section = fields[0]
        elif current in factors and section == "*CAP" and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factors[current]:g}\n"
        writer.write(line)

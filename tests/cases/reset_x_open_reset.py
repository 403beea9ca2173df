#!/usr/bin/env python3
# Slice reset left open

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: reset_x_open_reset.py NETLIST OUTPUT INSTANCE")
source, target, instance = sys.argv[1:]

# Disconnect rst_n of one slice instance
with open(source) as handle:
    text = handle.read()
match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
if not match:
    sys.exit(f"no instance {instance} in {source}")
start = match.start()
end = text.index(";", start)
changed = re.sub(r"\.rst_n\([^)]*\)", ".rst_n()", text[start:end], count=1)
if changed == text[start:end]:
    sys.exit(f"{instance} has no rst_n connection")
with open(target, "w") as handle:
    handle.write(text[:start] + changed + text[end:])
print(f"Left rst_n of {instance} open in {target}")

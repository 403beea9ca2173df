#!/usr/bin/env python3
# Top whose CONTROL bit no longer quiesces its slice

import sys

if len(sys.argv) != 4:
    sys.exit("usage: quiesce_bit_stuck.py TOP OUTPUT BIT")
source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
if bit not in range(4):
    sys.exit(f"bit {bit} is not a slice of CONTROL")

# Hold the register's bit at 0 in the OR with the allocator's hold, so that only the hold still stops the credits
with open(source) as handle:
    text = handle.read()
line = "  assign slice_quiesce = quiesce | credit_hold;\n"
if text.count(line) != 1:
    sys.exit(f"no single quiesce OR in {source}")
mask = format(0xF & ~(1 << bit), "04b")
with open(target, "w") as handle:
    handle.write(text.replace(line, f"  assign slice_quiesce = (quiesce & 4'b{mask}) | credit_hold;\n"))
print(f"Held quiesce[{bit}] at 0 in the slice_quiesce OR in {target}")

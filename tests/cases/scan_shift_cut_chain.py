#!/usr/bin/env python3
# Scan chain cut

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: scan_shift_cut_chain.py NETLIST CHAINS OUTPUT CHAIN POSITION")
source, chains, target, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])

# Find the flop at that place in the chain
flop = None
with open(chains) as handle:
    for line in handle:
        if line.startswith(f"{chain} "):
            flop = re.findall(r"\{([^}]*)\}|(\S+)", line.split(" ", 1)[1])[position]
            flop = (flop[0] or flop[1]).replace("\\", "")
if flop is None:
    sys.exit(f"no chain {chain} in {chains}")

# Tie its scan input low
with open(source) as handle:
    text = handle.read()
match = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
if not match:
    sys.exit(f"no instance {flop} in {source}")
start = match.start()
end = text.index(";", start)
instance = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
if instance == text[start:end]:
    sys.exit(f"{flop} has no SI connection")
with open(target, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"Tied SI of {flop}, flop {position} of chain {chain}, low in {target}")

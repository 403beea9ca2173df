#!/usr/bin/env python3
# Allocator whose input stage asks for a waiting port beside its arrival

import sys

if len(sys.argv) != 3:
    sys.exit("usage: alloc_second_grant.py ALLOCATOR OUTPUT")
source, target = sys.argv[1:]

# Drop the arrival's priority from the stage's waiting request, so that one stage can win two ports in a cycle
with open(source) as handle:
    text = handle.read()
term = "(waiting_pick[s][d] & ~fresh_pick[s] & ~offer_alone[s])"
if text.count(term) != 1:
    sys.exit(f"no single waiting request term in {source}")
with open(target, "w") as handle:
    handle.write(text.replace(term, "(waiting_pick[s][d] & ~offer_alone[s])"))
print(f"Let an input stage ask for a waiting port beside its arrival in {target}")

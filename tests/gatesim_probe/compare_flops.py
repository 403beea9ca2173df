#!/usr/bin/env python3
# First differing cycle of two flop traces

import sys

flop_list, first_path, second_path = sys.argv[1], sys.argv[2], sys.argv[3]
with open(flop_list) as handle:
    flops = [line.strip() for line in handle if line.strip()]

# Walk both traces line by line
rows = 0
with open(first_path) as first, open(second_path) as second:
    for left, right in zip(first, second):
        rows += 1
        if left == right:
            continue
        cycle, start, left_bits = left.split()
        _, _, right_bits = right.split()
        start = int(start)
        names = [flops[start + bit] for bit in range(len(left_bits)) if left_bits[bit] != right_bits[bit]]
        print(f"first difference in cycle {cycle}, {len(names)} flops in this group")
        for name in names[:20]:
            print(f"  {name}")
        sys.exit(1)
print(f"{rows} rows compared, traces identical")

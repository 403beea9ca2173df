#!/usr/bin/env python3
# Wire lengths of other nets

import random
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rc_table_shuffled_lengths.py LENGTHS OUTPUT")
source, target = sys.argv[1:]

# Give each net the lengths of another, as a stale file would
with open(source) as handle:
    lines = [line.split() for line in handle if not line.startswith("#")]
names = [fields[:2] for fields in lines]
values = [fields[2:] for fields in lines]
random.Random(1).shuffle(values)
with open(target, "w") as handle:
    handle.write("# shuffled\n")
    for name, value in zip(names, values):
        handle.write(" ".join(name + value) + "\n")
print(f"Shuffled the lengths of {len(lines)} nets into {target}")

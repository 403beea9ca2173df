#!/usr/bin/env python3
# Inputs for the metal shapes check: legal shapes at the rules' exact limits, and faults beside them
#
# Usage: metal_shapes_faults.py BASE|- TOP OUT [--faults]
# With BASE, the shapes go into a copy of that stream's top cell, 20 um west of its origin, where the die has nothing;
# with '-', into a new stream. Legal shapes sit at the limits (side spacing exactly 24 and 32 nm, ends exactly 40 nm
# apart, a via enclosure inside a strap), so that the check must pass them. --faults adds, beside them:
# - an M6 strap with a via enclosure 3 nm below its edge (a bend, with a 3 nm short edge);
# - two M4 wires whose corners stand 20 nm apart, each beside the other's end and not facing it (a side gap);
# - two M7 wire ends 36 nm apart on one track (an end gap).

import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: metal_shapes_faults.py BASE|- TOP OUT [--faults]")
base, top_name, out = sys.argv[1:4]
faults = "--faults" in sys.argv[4:]

layout = db.Layout()
if base == "-":
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
else:
    layout.read(base)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{base} has no cell {top_name}")
origin_x = -20000.0  # nm


def box(layer, x0, y0, x1, y1):
    """Draw a box given in nm from the origin of the shapes."""
    index = layout.layer(layer, 0)
    scale = 1.0 / (layout.dbu * 1000.0)
    top.shapes(index).insert(db.Box(int(round((origin_x + x0) * scale)), int(round(y0 * scale)),
                                    int(round((origin_x + x1) * scale)), int(round(y1 * scale))))


# Legal: horizontal layers M4 (width 24, side 24) and M6 (width 32, side 32), vertical M5 and M7, each with wires on
# adjacent tracks at the side spacing and two ends 40 nm apart on each track
for layer, width, side, horizontal, y in ((40, 24, 24, True, 0), (60, 32, 32, True, 2000), (50, 24, 24, False, 4000),
                                          (70, 32, 32, False, 6000)):
    if horizontal:
        box(layer, 0, y, 1000, y + width)
        box(layer, 0, y + width + side, 1000, y + 2 * width + side)
        box(layer, 1040, y, 2000, y + width)
        box(layer, 1040, y + width + side, 2000, y + 2 * width + side)
    else:
        box(layer, y, 0, y + width, 1000)
        box(layer, y + width + side, 0, y + 2 * width + side, 1000)
        box(layer, y, 1040, y + width, 2000)
        box(layer, y + width + side, 1040, y + 2 * width + side, 2000)
# A grid strap of M6 with a via enclosure inside its edges
box(60, 0, 8000, 8000, 8288)
box(60, 3000, 8010, 3104, 8280)

if faults:
    # M6 strap with an enclosure reaching 3 nm below it: a bend
    box(60, 0, 10000, 8000, 10288)
    box(60, 3000, 9997, 3104, 10270)
    # M4 wires on adjacent tracks, one ending 10 nm before the other begins: corners 20 nm apart diagonally
    box(40, 0, 12000, 1000, 12024)
    box(40, 1010, 12042, 2000, 12066)
    # M7 ends 36 nm apart on one track
    box(70, 12000, 0, 12032, 1000)
    box(70, 12000, 1036, 12032, 2000)

layout.write(out)
print(f"wrote {out}: legal shapes{' and faults' if faults else ''} at x = {origin_x / 1000:.0f} um")

#!/usr/bin/env python3
# Bends and gaps in the routing metals, over the whole stream
#
# The kit's design rule manual (ASAP7 design rule manual, sections "M4-M5 design rules" and "M6-M7 design rules") says that
# M4 to M7 may not bend (M4.AUX.3, M6.AUX.3, and the same for M5 and M7), that the sides of two shapes stand at least 24 nm
# (M4, M5) or 32 nm (M6, M7) apart, and that their ends stand at least 40 nm apart, regardless of the edges' lengths
# (M4.S.2, M6.S.2, M4.S.3, M6.S.3). Sign-off reads a large die in a sample of its windows, and its deck measures spacing
# between edges that face each other (projection), which leaves out a gap from a short edge or a corner to a shape beside
# it. This check reads every shape of the stream, flattened through its hierarchy, and on each of the four layers finds:
# - bends: concave corners of the merged shapes;
# - side gaps: any two edges nearer than the side spacing, measured as Euclidean distance in any direction;
# - end gaps: any two end edges (across the routing direction) nearer than the end spacing, measured the same way.
# Each is a miss. It also reports the smallest gap at an end edge within twice the end spacing, as the measured figure.

import argparse
import os
import sys

CHECK = "metal_shapes"


def fail(reason):
    print(f"CHECK {CHECK} FAIL: {reason}", flush=True)
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"the klayout module is not available ({error})")

# Layer, GDS layer number, routing direction, side spacing and end spacing (nm)
LAYERS = [
    ("M4", 40, "horizontal", 24, 40),
    ("M5", 50, "vertical", 24, 40),
    ("M6", 60, "horizontal", 32, 40),
    ("M7", 70, "vertical", 32, 40),
]

parser = argparse.ArgumentParser(description="Bends and gaps in M4 to M7, over the whole stream")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="the stream's top cell")
parser.add_argument("--out", required=True)
parser.add_argument("--places", type=int, default=20, help="places listed for each kind of miss")
parser.add_argument("--layers", default="M4,M5,M6,M7",
                    help="the layers to judge, each of which the stream must draw (the slice draws nothing above M6)")
args = parser.parse_args()
names = args.layers.split(",")
unknown = [name for name in names if name not in [layer[0] for layer in LAYERS]]
if unknown or not names:
    fail(f"--layers names {','.join(unknown) or 'nothing'}; it takes some of M4, M5, M6 and M7")

if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")
os.makedirs(args.out, exist_ok=True)
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu
print(f"{args.gds}: top cell {args.top}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, "
      f"database unit {dbu * 1000:g} nm", flush=True)


def nm(value):
    return int(round(value / 1000.0 / dbu))


def place(box):
    centre = box.center()
    return f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})"


misses = []
report = []
store = db.DeepShapeStore()
for name, number, direction, side, end in [layer for layer in LAYERS if layer[0] in names]:
    index = layout.find_layer(number, 0)
    if index is None:
        fail(f"the stream has no layer {number}/0 ({name})")
    shapes = db.Region(top.begin_shapes_rec(index), store)
    shapes.merge()
    count = shapes.count()
    if count == 0:
        fail(f"{name} has no shapes")

    # Concave corners are +90 degrees in KLayout's convention, convex ones -90
    bends = shapes.corners(89.0, 91.0).flatten()
    bend_places = sorted(place(polygon.bbox()) for polygon in bends.each())

    side_pairs = shapes.space_check(nm(side), False, db.Region.Euclidian).flatten()
    side_places = sorted(place(pair.bbox()) for pair in side_pairs.each())

    # End edges lie across the routing direction: vertical on a horizontal layer
    edges = shapes.edges().flatten()
    ends = edges.with_angle(90.0, False) if direction == "horizontal" else edges.with_angle(0.0, False)
    near_pairs = ends.space_check(nm(2 * end), True, db.Edges.Euclidian)
    smallest = None
    end_places = []
    for pair in near_pairs.each():
        distance = pair.distance() * dbu * 1000.0
        if smallest is None or distance < smallest[0]:
            smallest = (distance, place(pair.bbox()), min(pair.first.length(), pair.second.length()) * dbu * 1000.0)
        if distance < end - 1e-6:
            end_places.append(place(pair.bbox()))
    end_places.sort()

    figure = "none within {0} nm".format(2 * end) if smallest is None else \
        f"{smallest[0]:.1f} nm at {smallest[1]} (shorter edge {smallest[2]:.1f} nm)"
    line = (f"{name}: {count} merged shapes; {len(bend_places)} bends; {len(side_places)} side gaps under {side} nm; "
            f"{len(end_places)} end gaps under {end} nm; smallest end gap {figure}")
    print(line, flush=True)
    report.append(line)
    for kind, places in (("bends", bend_places), (f"side gaps under {side} nm", side_places),
                         (f"end gaps under {end} nm", end_places)):
        if places:
            misses.append(f"{name} {kind}: {len(places)}")
            for where in places[:args.places]:
                print(f"  {name} {kind}: one at {where} um")
                report.append(f"  {name} {kind}: one at {where} um")

with open(os.path.join(args.out, "metal_shapes.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
if misses:
    fail(", ".join(misses))
print(f"CHECK {CHECK} PASS")

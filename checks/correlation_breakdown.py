#!/usr/bin/env python3
# Correlation misses by cause

import argparse
import csv
import os
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import spef

CHECK = "correlation_breakdown"
LONG_NET_UM = 20.0
NET_LIMIT = 0.20
FIT_SHORTEST_UM = 5.0
TOTAL_LIMIT = 0.03
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
CAUSES = ["netlist changed", "pin stubs", "length (detour)", "layer assignment", "per-um table",
          "ground residual", "coupling residual"]

parser = argparse.ArgumentParser(description="Break a level's wire estimate misses down by layer, length, fanout, "
                                             "region and cause, or search a layer table over several levels")
parser.add_argument("--level", choices=["crf_slice", "crf_top"])
parser.add_argument("--global-route", help="the database that the correlation check estimated")
parser.add_argument("--correlation", help="the correlation check's output folder")
parser.add_argument("--extracted-spef", default="", help="the extraction, if the check was given one")
parser.add_argument("--estimate-spef", help="the global-route stage's estimate at the table's mean crowding "
                                            "(guides_plain_slow.spef), which this breakdown splits by layer")
parser.add_argument("--block-liberty", default="")
parser.add_argument("--partition", default="crf_slice", help="master of the hardened blocks that set the top's regions")
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", help="output folder")
parser.add_argument("--reuse", action="store_true", help="reuse the estimate by layer already in the output folder")
parser.add_argument("--search", nargs="+", default=[], help="nets.csv of one or more levels: search one table for all")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def say(text=""):
    print(text, flush=True)


def read_nets(path):
    """Ground and coupling capacitance (fF) and pin names of each net."""
    names = {}
    nets = {}
    scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * spef.UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                current = nets.setdefault(spef.plain(names.get(fields[1], fields[1])), [0.0, 0.0, set()])
                section = None
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                current, section = None, None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif current is None:
                continue
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = fields[1]
                if ":" in pin:
                    instance, term = pin.rsplit(":", 1)
                    pin = spef.plain(names.get(instance, instance)) + ":" + term
                current[2].add(spef.plain(names.get(pin, pin)))
            elif section == "*CAP" and len(fields) == 3:
                current[0] += float(fields[-1]) * scale
            elif section == "*CAP" and len(fields) == 4:
                current[1] += float(fields[-1]) * scale
    return nets


def within(predicted, extracted):
    return numpy.abs(predicted - extracted) <= NET_LIMIT * extracted


def share(predicted, extracted, mask):
    return 100.0 * within(predicted[mask], extracted[mask]).mean() if mask.any() else 0.0


def table_search(levels, key):
    """Per-layer capacitance that holds the most long nets within 20% on the worst level, totals within 3%."""
    count = levels[0][key].shape[1]
    start_table = numpy.max([level["table"] for level in levels], axis=0)

    def score(values):
        worst = 2.0
        mean = 0.0
        for level in levels:
            predicted = level[key] @ values
            total = abs(predicted.sum() / level["extracted"].sum() - 1.0)
            value = share(predicted, level["extracted"], level["long"]) / 100.0
            value -= 10.0 * max(0.0, total - TOTAL_LIMIT)
            worst = min(worst, value)
            mean += value / len(levels)
        return worst + 0.01 * mean

    best_score, best = -1e9, None
    generator = numpy.random.default_rng(1)
    for start in range(16):
        values = start_table * (numpy.exp(generator.normal(0.0, 0.2, count)) if start else 1.0)
        current = score(values)
        for step in (0.3, 0.15, 0.08, 0.04, 0.02, 0.01, 0.005):
            improved = True
            while improved:
                improved = False
                for index in range(count):
                    if start_table[index] < 1e-6:
                        continue
                    for factor in (1.0 + step, 1.0 / (1.0 + step)):
                        trial = values.copy()
                        trial[index] *= factor
                        trial_score = score(trial)
                        if trial_score > current + 1e-12:
                            values, current, improved = trial, trial_score, True
        if current > best_score:
            best_score, best = current, values
    return best


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    layers = [name[2:] for name in rows[0] if name.startswith("G_")]
    level = {"layers": layers, "name": os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))}
    level["estimate"] = numpy.array([float(row["estimate"]) for row in rows])
    level["extracted"] = numpy.array([float(row["ground"]) + float(row["coupling"]) for row in rows])
    for key in ("G", "R"):
        level[key] = numpy.array([[float(row[f"{key}_{layer}"]) for layer in layers] for row in rows])
    level["long"] = level["R"].sum(axis=1) > LONG_NET_UM
    level["usage"] = numpy.array([float(row["usage"]) for row in rows])
    level["fit"] = ((level["R"].sum(axis=1) >= FIT_SHORTEST_UM) & (numpy.array([row["changed"] for row in rows]) == "0")
                    & (numpy.abs(level["estimate"] - level["extracted"]) < level["extracted"]))
    level["table"], *_ = numpy.linalg.lstsq(level["G"], level["estimate"], rcond=None)
    level["table"][level["table"] < 1e-3] = 0.0
    return level


# Search one table for several levels
if args.search:
    levels = [read_table(path) for path in args.search]
    layers = max((level["layers"] for level in levels), key=len)
    for level in levels:
        width = len(level["layers"])
        for key in ("G", "R"):
            level[key] = numpy.hstack([level[key], numpy.zeros((level[key].shape[0], len(layers) - width))])
        level["table"] = numpy.concatenate([level["table"], numpy.zeros(len(layers) - width)])
    for key, label in (("G", "what the estimate sees"), ("R", "routed lengths, as if the route were foreseen")):
        say(f"searching one table on {label}")
        values = table_search(levels, key)
        say("  " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(layers, values) if value > 1e-6) + " fF/um")
        for level in levels:
            predicted = level[key] @ values
            say(f"  {level['name']}: {share(predicted, level['extracted'], level['long']):.1f}% of long nets within 20%, "
                f"total {100 * (predicted.sum() / level['extracted'].sum() - 1):+.1f}%")

    # Fit a layer table with a term for the wires per gcell to all levels, then to each half of the nets
    say("fitting a layer table with a term for the wires per gcell, which the estimator lacks")
    pooled = numpy.concatenate([level["usage"][level["long"]] for level in levels]).mean()
    active = [index for index in range(len(layers)) if max(level["table"][index] for level in levels) > 0]
    for level in levels:
        crowd = level["usage"][:, None] / pooled
        level["design"] = numpy.hstack([level["G"][:, active], level["G"][:, active] * crowd])
    halves = {level["name"]: numpy.random.default_rng(7).random(len(level["extracted"])) < 0.5 for level in levels}
    for label, part in (("all nets", None), ("first half", True), ("second half", False)):
        chosen = [level["fit"] if part is None else level["fit"] & (halves[level["name"]] == part) for level in levels]
        coefficients, *_ = numpy.linalg.lstsq(numpy.vstack([level["design"][mask] for level, mask in zip(levels, chosen)]),
                                              numpy.concatenate([level["extracted"][mask] for level, mask in zip(levels, chosen)]),
                                              rcond=None)
        for level in levels:
            tested = level["long"] if part is None else level["long"] & (halves[level["name"]] != part)
            held = "" if part is None else ", tested on the other half"
            say(f"  fitted on {label}{held}: {level['name']} "
                f"{share(level['design'] @ coefficients, level['extracted'], tested):.1f}% of long nets within 20%")
    sys.exit(0)

for name in ("level", "global_route", "correlation", "out", "estimate_spef"):
    if getattr(args, name) is None:
        parser.error(f"--{name.replace('_', '-')} is needed unless --search is given")
extracted_file = args.extracted_spef or os.path.join(args.correlation, "extracted.spef")
estimate_file = args.estimate_spef
lengths_file = os.path.join(args.correlation, "wire_lengths.txt")
netlist.need_files(CHECK, [args.global_route, extracted_file, estimate_file, lengths_file])
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)

# Estimate the guides once with the flow's table and once per layer
if not (args.reuse and os.path.isfile(os.path.join(out, "layers.txt"))):
    os.environ.update(CHECK_DATABASE=os.path.abspath(args.global_route), CHECK_OUT=out,
                      CHECK_TECH=os.path.abspath(args.tech), CHECK_BLOCK_LIBERTY=args.block_liberty)
    netlist.run(CHECK, OPENROAD + ["checks/estimate_layers.tcl"], os.path.join(out, "estimate_layers.log"), args.timeout)
with open(os.path.join(out, "layers.txt")) as handle:
    layers = handle.read().split()

# Read both sides
say("reading the estimates and the extraction")
estimate = read_nets(estimate_file)
replayed = read_nets(os.path.join(out, "estimate.spef"))
extraction = read_nets(extracted_file)
units = {layer: spef.net_capacitance(os.path.join(out, f"unit_{layer}.spef")) for layer in layers}
routed = spef.read_lengths(lengths_file)
names = sorted(set(estimate) & set(extraction))
if not names:
    netlist.fail(CHECK, "no net is in both the estimate and the extraction")
mismatch = sum(1 for name in names if abs(replayed.get(name, [0.0])[0] - estimate[name][0]) > 1e-3 + 1e-4 * estimate[name][0])
if mismatch:
    netlist.fail(CHECK, f"the estimate made here differs from the stage's plain estimate on {mismatch} nets")

# Read the route segments and count the wires through each gcell and layer
segments = defaultdict(list)
current = None
with open(os.path.join(out, "segments.txt")) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            current = segments[spef.plain(fields[0])]
        elif len(fields) == 6 and fields[2] == fields[5] and fields[:2] != fields[3:5]:
            current.append((fields[2], int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])))
steps = [abs(x1 - x0) + abs(y1 - y0) for items in segments.values() for _, x0, y0, x1, y1 in items]
with open(os.path.join(out, "blocks.txt")) as handle:
    core_fields = handle.readline().split()
    units_per_um = float(core_fields[1])
    blocks = [(fields[0], [int(value) for value in fields[1:]]) for fields in map(str.split, handle)]
gcell = min(steps) if steps else 1


def gcells(x0, y0, x1, y1):
    low, high = sorted((x0, x1)) if y0 == y1 else sorted((y0, y1))
    for position in range(low, high, gcell):
        middle = (position + gcell // 2) // gcell
        yield (middle, y0 // gcell) if y0 == y1 else (x0 // gcell, middle)


crowding = defaultdict(int)
for items in segments.values():
    for layer, x0, y0, x1, y1 in items:
        for cell in gcells(x0, y0, x1, y1):
            crowding[(layer, cell)] += 1

# Read the pins and find each net's region
partitions = [box for master, box in blocks if master == args.partition]
pins = {}
with open(os.path.join(out, "pins.txt")) as handle:
    for line in handle:
        fields = line.split()
        pins[spef.plain(fields[0])] = [field.split(":") for field in fields[1:]]


def region(terms):
    if not partitions:
        return "slice interior"
    left = min(box[0] for box in partitions)
    top = max(box[3] for box in partitions)
    if any(term[3] in ("PORT", args.partition) for term in terms):
        return "slice pins and ports"
    xs = [int(term[1]) for term in terms]
    ys = [int(term[2]) for term in terms]
    if max(xs) < left:
        return "west area"
    if min(ys) > top and min(xs) >= left:
        return "strip"
    return "west area and strip"


# Gather every net of both sides
rows = []
for name in names:
    terms = pins.get(name, [])
    items = segments.get(name, [])
    usage = [crowding[(layer, cell)] for layer, x0, y0, x1, y1 in items for cell in gcells(x0, y0, x1, y1)]
    routed_entry = routed.get(name, {"use": "?", "layers": {}})
    row = {"name": name, "use": routed_entry["use"], "fanout": max(len(terms) - 1, 0), "region": region(terms),
           "changed": int(estimate[name][2] != extraction[name][2]), "estimate": estimate[name][0],
           "ground": extraction[name][0], "coupling": extraction[name][1],
           "usage": sum(usage) / len(usage) if usage else 0.0}
    for layer in layers:
        row[f"G_{layer}"] = units[layer].get(name, 0.0)
        row[f"S_{layer}"] = sum(abs(x1 - x0) + abs(y1 - y0) for item_layer, x0, y0, x1, y1 in items
                                if item_layer == layer) / units_per_um
        row[f"R_{layer}"] = routed_entry["layers"].get(layer, 0.0)
    rows.append(row)

column = lambda key: numpy.array([row[key] for row in rows])
matrix = lambda key: numpy.array([[row[f"{key}_{layer}"] for layer in layers] for row in rows])
estimated = column("estimate")
ground = column("ground")
coupling = column("coupling")
extracted = ground + coupling
guide = matrix("G")
segment = matrix("S")
wire = matrix("R")
stub = guide - segment
routed_length = wire.sum(axis=1)
long = routed_length > LONG_NET_UM
error = (estimated - extracted) / extracted
miss = long & ~within(estimated, extracted)
changed = column("changed").astype(bool)
usage = column("usage")

# Split each net's error into the route's part and the capacitance per um's part
table, *_ = numpy.linalg.lstsq(guide, estimated, rcond=None)
table[table < 1e-3] = 0.0
fit = (routed_length >= FIT_SHORTEST_UM) & ~changed
used = [index for index in range(len(layers)) if wire[fit][:, index].sum() > 0]


def layer_fit(values):
    result = numpy.zeros(len(layers))
    result[used], *_ = numpy.linalg.lstsq(wire[fit][:, used], values[fit], rcond=None)
    return result


routed_table = layer_fit(extracted)
segment_average = (segment @ table) / numpy.maximum(segment.sum(axis=1), 1e-9)
routed_average = (wire @ table) / numpy.maximum(routed_length, 1e-9)
terms = numpy.array([
    numpy.zeros(len(rows)),
    stub @ table,
    segment_average * (segment.sum(axis=1) - routed_length),
    routed_length * (segment_average - routed_average),
    wire @ (table - routed_table),
    wire @ layer_fit(ground) - ground,
    wire @ layer_fit(coupling) - coupling,
])
residual = numpy.abs(terms.sum(axis=0) - (estimated - extracted)).max()
if residual > 0.01:
    netlist.fail(CHECK, f"the causes do not add up to the error, off by {residual:.3f} fF")
cause = numpy.argmax(terms * numpy.sign(estimated - extracted), axis=0)
cause[changed] = 0

# Write the nets and the tables
with open(os.path.join(out, "nets.csv"), "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]) + ["cause"])
    writer.writeheader()
    for position, row in enumerate(rows):
        values = {key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()}
        writer.writerow({**values, "cause": CAUSES[cause[position]] if miss[position] else ""})
report = open(os.path.join(out, "tables.txt"), "w")


def emit(text=""):
    say(text)
    report.write(text + "\n")


def band_table(title, labels, masks):
    emit(f"{title:24s} {'nets':>6s} {'within':>7s} {'over':>5s} {'under':>5s} {'median':>7s} "
         f"{'guide/routed':>12s} {'estimate':>8s} {'extracted':>9s}")
    emit(f"{'':24s} {'':>6s} {'20%':>7s} {'':>5s} {'':>5s} {'error':>7s} {'length':>12s} {'fF/um':>8s} {'fF/um':>9s}")
    for label, mask in zip(labels, masks):
        chosen = mask & long
        if not chosen.any():
            continue
        emit(f"{label:24s} {chosen.sum():6d} {share(estimated, extracted, chosen):6.1f}% "
             f"{(error[chosen] > NET_LIMIT).sum():5d} {(error[chosen] < -NET_LIMIT).sum():5d} "
             f"{100 * numpy.median(error[chosen]):+6.1f}% "
             f"{numpy.median(guide.sum(axis=1)[chosen] / routed_length[chosen]):12.3f} "
             f"{numpy.median(estimated[chosen] / guide.sum(axis=1)[chosen]):8.4f} "
             f"{numpy.median(extracted[chosen] / routed_length[chosen]):9.4f}")
    emit()


emit(f"{args.level}: {long.sum()} nets over {LONG_NET_UM:.0f} um, {share(estimated, extracted, long):.1f}% within 20%, "
     f"{miss.sum()} misses ({(miss & (error > 0)).sum()} over, {(miss & (error < 0)).sum()} under)")
emit()
dominant = numpy.array([layers[index] for index in wire.argmax(axis=1)])
band_table("dominant routed layer", layers, [dominant == layer for layer in layers])
bands = [(20, 40), (40, 80), (80, 160), (160, None)]
band_table("routed length (um)", [f"{low} to {high}" if high else f"over {low}" for low, high in bands],
           [(routed_length > low) & (routed_length <= (high or 1e12)) for low, high in bands])
fanout = column("fanout")
fanouts = [(1, 1), (2, 3), (4, 7), (8, 15), (16, None)]
band_table("fanout", [f"{low}" if low == high else (f"{low} to {high}" if high else f"{low} or more") for low, high in fanouts],
           [(fanout >= low) & (fanout <= (high or 10 ** 9)) for low, high in fanouts])
regions = column("region")
band_table("region", sorted(set(regions)), [regions == label for label in sorted(set(regions))])
edges = numpy.percentile(usage[long], [0, 20, 40, 60, 80, 100])
band_table("wires per gcell", [f"{low:.1f} to {high:.1f}" for low, high in zip(edges[:-1], edges[1:])],
           [(usage >= low) & (usage <= high) for low, high in zip(edges[:-1], edges[1:])])

emit(f"{'cause of the miss':24s} {'misses':>7s} {'share':>6s} {'fF toward the error':>20s}")
aligned = terms * numpy.sign(estimated - extracted)
for index, label in enumerate(CAUSES):
    count = (miss & (cause == index)).sum()
    total = (estimated - extracted)[miss & changed].sum() if index == 0 else aligned[index][miss & ~changed].sum()
    emit(f"{label:24s} {count:7d} {100 * count / max(miss.sum(), 1):5.1f}% {total:20.1f}")
emit()
mismatch = numpy.abs(segment - wire).sum(axis=1) / numpy.maximum(routed_length, 1e-9)
for label, chosen in (("nets within 20%", long & ~miss), ("misses", miss)):
    emit(f"{label}: guide and routed length differ by layer by a median {100 * numpy.median(mismatch[chosen]):.1f}% "
         f"(90th percentile {100 * numpy.percentile(mismatch[chosen], 90):.1f}%)")
emit("long nets, guide segments against routed wire by layer (um): "
     + ", ".join(f"{layer} {segment[long][:, index].sum():.0f} against {wire[long][:, index].sum():.0f}"
                 for index, layer in enumerate(layers) if wire[long][:, index].sum() > 0))
emit("long nets, pin stubs of the estimate by layer (um): "
     + ", ".join(f"{layer} {stub[long][:, index].sum():.0f}" for index, layer in enumerate(layers) if stub[long][:, index].sum() >= 1))
emit()

# What a table, or a crowding term, could reach on this level
level = {"G": guide, "R": wire, "extracted": extracted, "long": long, "table": table}
best = table_search([level], "G")
emit(f"best layer table on what the estimate sees: {share(guide @ best, extracted, long):.1f}% "
     f"({' '.join(f'{layer} {value:.4f}' for layer, value in zip(layers, best) if value > 1e-6)} fF/um)")
best = table_search([level], "R")
emit(f"best layer table on the routed lengths: {share(wire @ best, extracted, long):.1f}%")
crowd = usage / max(usage[long].mean(), 1e-9)
design = numpy.hstack([guide[:, used], guide[:, used] * crowd[:, None]])
chosen = fit & (numpy.abs(error) < 1.0)
coefficients, *_ = numpy.linalg.lstsq(design[chosen], extracted[chosen], rcond=None)
emit(f"layer table with a term for the wires per gcell (not in the estimator): {share(design @ coefficients, extracted, long):.1f}%")
report.close()
top_causes = sorted(((miss & (cause == index)).sum(), label) for index, label in enumerate(CAUSES))[::-1][:3]
say(f"BREAKDOWN {args.level}: {share(estimated, extracted, long):.1f}% of {long.sum()} long nets within 20%; misses by cause: "
    + ", ".join(f"{label} {100 * count / max(miss.sum(), 1):.1f}%" for count, label in top_causes))

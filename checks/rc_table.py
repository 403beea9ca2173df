#!/usr/bin/env python3
# Layer RC table with a crowding term, fitted to OpenRCX

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "scripts"))
import crowding
import netlist
import spef

CHECK = "rc_table"
SHORTEST_NET_UM = 5.0
LONG_NET_UM = 20.0
NET_LIMIT = 0.20
NET_SHARE_PCT = 90.0
TOTAL_LIMIT_PCT = 5.0
SHORTEST_LAYER_UM = 1000.0
LOW_CROWDING = 1.0
HIGH_CROWDING = 10.0
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]

parser = argparse.ArgumentParser(description="Fit each routing layer's resistance, and a capacitance of c0 + c1 x crowding, "
                                             "to OpenRCX extraction of routed levels")
parser.add_argument("--level", action="append", required=True, metavar="NAME,RUN,FINAL,GLOBAL_ROUTE[,BLOCK_LIBERTY]",
                    help="a level's name, the run that built it, its routed database and its global-route database")
parser.add_argument("--extracted-spef", action="append", default=[], metavar="NAME,SPEF", help="reuse an extraction")
parser.add_argument("--wire-lengths", action="append", default=[], metavar="NAME,FILE", help="reuse routed lengths")
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", required=True)
parser.add_argument("--table", required=True, help="the Tcl table to write")
parser.add_argument("--reuse", action="store_true", help="reuse the estimates by layer already in the output folder")
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)
reused_spef = dict(item.split(",", 1) for item in args.extracted_spef)
reused_lengths = dict(item.split(",", 1) for item in args.wire_lengths)


def say(text=""):
    print(text, flush=True)


def read_pin_counts(path):
    """Pins of each net in a SPEF, to find nets that changed between the estimate and extraction."""
    names = {}
    counts = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                current = spef.plain(names.get(fields[1], fields[1]))
                counts[current] = 0
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                counts[current] += 1
    return counts


# Gather each level's extraction, routed lengths and global-route estimate by layer
levels = []
for item in args.level:
    fields = item.split(",")
    if len(fields) not in (4, 5):
        parser.error(f"--level {item}: give NAME,RUN,FINAL,GLOBAL_ROUTE[,BLOCK_LIBERTY]")
    name, run, final, global_route = fields[:4]
    block_liberty = fields[4] if len(fields) == 5 else ""
    netlist.need_files(CHECK, [final, global_route] + ([block_liberty] if block_liberty else []))
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    extracted = reused_spef.get(name, os.path.join(folder, "extracted.spef"))
    if name not in reused_spef:
        os.environ.update(CHECK_DATABASE=os.path.abspath(final), CHECK_SPEF=extracted)
        netlist.run(CHECK, OPENROAD + ["checks/extract.tcl"], os.path.join(folder, "extract.log"), args.timeout)
    lengths_file = reused_lengths.get(name, os.path.join(folder, "wire_lengths.txt"))
    if name not in reused_lengths:
        netlist.run(CHECK, ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                            "checks/wire_lengths.py", os.path.abspath(final), lengths_file],
                    os.path.join(folder, "wire_lengths.log"), args.timeout)
    if not (args.reuse and os.path.isfile(os.path.join(folder, "layers.txt"))):
        os.environ.update(CHECK_DATABASE=os.path.abspath(global_route), CHECK_OUT=folder,
                          CHECK_TECH=os.path.abspath(args.tech), CHECK_BLOCK_LIBERTY=block_liberty)
        netlist.run(CHECK, OPENROAD + ["checks/estimate_layers.tcl"], os.path.join(folder, "estimate_layers.log"),
                    args.timeout)
    netlist.need_files(CHECK, [extracted, lengths_file, os.path.join(folder, "layers.txt"),
                               os.path.join(folder, "segments.txt"), os.path.join(folder, "estimate.spef")])

    say(f"{name}: reading the extraction, the routed lengths and the estimate by layer")
    with open(os.path.join(folder, "layers.txt")) as handle:
        layers = handle.read().split()
    extraction = spef.read_nets(extracted)
    routed = spef.read_lengths(lengths_file)
    units = {layer: spef.net_capacitance(os.path.join(folder, f"unit_{layer}.spef")) for layer in layers}
    estimate = spef.net_capacitance(os.path.join(folder, "estimate.spef"))
    estimate_pins = read_pin_counts(os.path.join(folder, "estimate.spef"))
    extract_pins = read_pin_counts(extracted)
    net_crowding = crowding.crowding(crowding.read_segments(os.path.join(folder, "segments.txt")))
    names = sorted(name_ for name_ in estimate_pins if name_ in extraction and name_ in routed)
    if len(names) < 100:
        netlist.fail(CHECK, f"{name}: only {len(names)} nets are in the estimate, the extraction and the routing")
    levels.append({
        "name": name, "run": run, "final": final, "global_route": global_route, "layers": layers, "names": names,
        "G": {layer: numpy.array([units[layer].get(net, 0.0) for net in names]) for layer in layers},
        "crowding": numpy.array([net_crowding.get(net, numpy.nan) for net in names]),
        "extracted": numpy.array([extraction[net][0] for net in names]),
        "estimate": numpy.array([estimate.get(net, 0.0) for net in names]),
        "resistance": numpy.array([extraction[net][1] for net in names]),
        "routed": numpy.array([sum(routed[net]["layers"].values()) for net in names]),
        "routed_layers": routed, "use": numpy.array([routed[net]["use"] for net in names]),
        "changed": numpy.array([estimate_pins[net] != extract_pins.get(net, -1) for net in names]),
    })
    say(f"{name}: {len(names)} nets, {int(numpy.isfinite(levels[-1]['crowding']).sum())} with global-route wires")

# Fit the layers that carry wire on every level together
all_layers = sorted({layer for level in levels for layer in level["layers"]}, key=lambda layer: int(layer[1:]))
for level in levels:
    level["matrix"] = numpy.column_stack([level["G"].get(layer, numpy.zeros(len(level["names"]))) for layer in all_layers])
    level["long"] = level["routed"] > LONG_NET_UM
    # Leave out of the fit the nets that the current estimate misses by a factor of two or more, whose causes are not crowding
    ratio = level["estimate"] / numpy.maximum(level["extracted"], 1e-9)
    level["fit"] = (level["routed"] >= SHORTEST_NET_UM) & ~level["changed"] & (level["extracted"] > 0) & (numpy.abs(ratio - 1) < 1)
lengths_by_layer = sum(level["matrix"][level["fit"]].sum(axis=0) for level in levels)
fitted = [index for index, length in enumerate(lengths_by_layer) if length >= SHORTEST_LAYER_UM]
fitted_layers = [all_layers[index] for index in fitted]
say(f"fitting layers {' '.join(fitted_layers)}")

# Give nets without global-route wires the mean crowding of the others, weighted by estimated length
weights = numpy.concatenate([level["matrix"][:, fitted].sum(axis=1)[level["fit"] & numpy.isfinite(level["crowding"])]
                             for level in levels])
values = numpy.concatenate([level["crowding"][level["fit"] & numpy.isfinite(level["crowding"])] for level in levels])
default_crowding = float((weights * values).sum() / weights.sum())
for level in levels:
    level["u"] = numpy.where(numpy.isfinite(level["crowding"]), level["crowding"], default_crowding)
    level["design"] = numpy.hstack([level["matrix"][:, fitted], level["matrix"][:, fitted] * level["u"][:, None]])


def fit_capacitance(chosen):
    """Least squares on the relative error, since the limit is on each net's error relative to extraction.
    Coupling cannot fall as wires crowd, so a layer whose crowding term comes out negative is fitted without one."""
    rows = numpy.vstack([level["design"][mask] / level["extracted"][mask][:, None] for level, mask in chosen])
    ones = numpy.concatenate([numpy.ones(mask.sum()) for _, mask in chosen])
    active = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, active], ones, rcond=None)
        slopes = [(value, position) for position, (column, value) in enumerate(zip(active, solution))
                  if column >= len(fitted) and value < 0]
        if not slopes:
            break
        active.pop(min(slopes)[1])
    coefficients = numpy.zeros(rows.shape[1])
    coefficients[active] = solution
    return coefficients


def judge(level, coefficients, mask):
    predicted = level["design"] @ coefficients
    errors = numpy.abs(predicted - level["extracted"]) / numpy.maximum(level["extracted"], 1e-9)
    share = 100.0 * (errors[mask] <= NET_LIMIT).sum() / max(mask.sum(), 1)
    total = 100.0 * (predicted.sum() / level["extracted"].sum() - 1.0)
    return share, total


everything = [(level, level["fit"]) for level in levels]
coefficients = fit_capacitance(everything)
base = dict(zip(fitted_layers, coefficients[:len(fitted)]))
slope = dict(zip(fitted_layers, coefficients[len(fitted):]))

# Derive each layer's crowding without a route, as its mean over the estimated length, so that totals hold by layer
placement_crowding = {}
for index, layer in zip(fitted, fitted_layers):
    lengths = numpy.concatenate([level["matrix"][:, index] for level in levels])
    crowd = numpy.concatenate([level["u"] for level in levels])
    placement_crowding[layer] = float((lengths * crowd).sum() / lengths.sum())
plain_coefficients = numpy.concatenate([[base[layer] + slope[layer] * placement_crowding[layer] for layer in fitted_layers],
                                        numpy.zeros(len(fitted))])

# Check each layer's value over the crowding that the levels show
observed = numpy.percentile(numpy.concatenate([level["u"] for level in levels]), [1, 99])
for layer in fitted_layers:
    for value in (LOW_CROWDING, HIGH_CROWDING, *observed):
        if base[layer] + slope[layer] * value <= 0:
            netlist.fail(CHECK, f"{layer} capacitance is not positive at crowding {value:.1f}")

# Judge the fit, the table without its crowding term, and fits held out by half and by level
report = []


def emit(text=""):
    say(text)
    report.append(text)


emit("fit                                           " + "  ".join(f"{level['name']:>22}" for level in levels))
rows = [("all nets, with the crowding term", coefficients, [level["long"] for level in levels]),
        ("all nets, each layer at its mean crowding", plain_coefficients, [level["long"] for level in levels])]
halves = [numpy.random.default_rng(7).random(len(level["names"])) < 0.5 for level in levels]
for label, part in (("first half, tested on the second", True), ("second half, tested on the first", False)):
    held = fit_capacitance([(level, level["fit"] & (half == part)) for level, half in zip(levels, halves)])
    rows.append((f"fitted on the {label}", held, [level["long"] & (half != part) for level, half in zip(levels, halves)]))
results = {}
for label, values, masks in rows:
    figures = [judge(level, values, mask) for level, mask in zip(levels, masks)]
    results[label] = figures
    emit(f"{label:46}" + "  ".join(f"{share:5.1f}% total {total:+5.1f}%" for share, total in figures))
if len(levels) > 1:
    for level in levels:
        others = [(other, other["fit"]) for other in levels if other is not level]
        held = fit_capacitance(others)
        share, total = judge(level, held, level["long"])
        emit(f"{level['name']} tested on a fit to the other levels: {share:.1f}% of long nets within 20%, total {total:+.1f}%")

# Fit each layer's resistance and each cut's to the extracted resistance on the routed lengths
cuts = sorted({cut for level in levels for net in level["names"] for cut in level["routed_layers"][net]["vias"]},
              key=lambda cut: int(cut[1:]) if cut[1:].isdigit() else 99)
cuts = [cut for cut in cuts if cut[1:].isdigit()]
resistance_rows = []
resistance_values = []
for level in levels:
    for position, net in enumerate(level["names"]):
        if not level["fit"][position]:
            continue
        entry = level["routed_layers"][net]
        resistance_rows.append([entry["layers"].get(layer, 0.0) for layer in fitted_layers] +
                               [entry["vias"].get(cut, 0) for cut in cuts])
        resistance_values.append(level["resistance"][position])
resistance_rows = numpy.array(resistance_rows)
resistance_values = numpy.array(resistance_values)
active = list(range(resistance_rows.shape[1]))
while True:
    solution, *_ = numpy.linalg.lstsq(resistance_rows[:, active], resistance_values, rcond=None)
    if (solution > 0).all() or len(active) == 1:
        break
    active.pop(int(numpy.argmin(solution)))
resistance_fit = numpy.zeros(resistance_rows.shape[1])
resistance_fit[active] = solution
layer_resistance = dict(zip(fitted_layers, resistance_fit[:len(fitted_layers)]))
via_resistance = dict((cut, value) for cut, value in zip(cuts, resistance_fit[len(fitted_layers):]) if value > 0)
missing = [layer for layer in fitted_layers if layer_resistance[layer] <= 0]
if missing:
    netlist.fail(CHECK, f"no positive resistance fitted for {' '.join(missing)}")
predicted_resistance = resistance_rows @ resistance_fit
resistance_error = numpy.abs(predicted_resistance - resistance_values) / numpy.maximum(resistance_values, 1e-9)
emit(f"resistance: fitted to {len(resistance_values)} nets, median error {100 * numpy.median(resistance_error):.1f}%, "
     f"{100 * (resistance_error <= NET_LIMIT).mean():.1f}% within 20%, total "
     f"{100 * (predicted_resistance.sum() / resistance_values.sum() - 1):+.1f}%")

# Average the table over each use's estimated length, for the placement estimate and the clock tree
use_values = {}
for use in ("SIGNAL", "CLOCK"):
    lengths = sum(level["matrix"][level["use"] == use][:, fitted].sum(axis=0) for level in levels)
    crowd = sum((level["matrix"][level["use"] == use][:, fitted] * level["u"][level["use"] == use][:, None]).sum(axis=0)
                for level in levels)
    if lengths.sum() <= 0:
        netlist.fail(CHECK, f"no {use.lower()} wire to average")
    mean_crowding = crowd / numpy.maximum(lengths, 1e-9)
    capacitance = sum(lengths[index] * (base[layer] + slope[layer] * mean_crowding[index])
                      for index, layer in enumerate(fitted_layers)) / lengths.sum()
    resistance = sum(lengths[index] * layer_resistance[layer] for index, layer in enumerate(fitted_layers)) / lengths.sum()
    use_values[use] = (resistance, capacitance, lengths)

# Report the table against the platform's values
emit()
emit("layer  resistance ohm/um        capacitance fF/um")
emit("       fitted  platform    c0       c1      mean crowding  at mean  platform")
platform = {}
with open(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "setRC.tcl")) as handle:
    for line in handle:
        fields = line.split()
        if fields[:2] == ["set_layer_rc", "-layer"]:
            platform[fields[2]] = (float(fields[4]), float(fields[6]))
for layer in fitted_layers:
    resistance, capacitance = platform.get(layer, (float("nan"), float("nan")))
    emit(f"{layer:6} {1000 * layer_resistance[layer]:6.1f}  {1000 * resistance:6.1f}    {base[layer]:.4f}  {slope[layer]:+.5f}"
         f"  {placement_crowding[layer]:5.2f}          {base[layer] + slope[layer] * placement_crowding[layer]:.4f}"
         f"   {capacitance:.4f}")
for use, (resistance, capacitance, _) in use_values.items():
    emit(f"{use.lower()} wire, averaged over its layers: {1000 * resistance:.1f} ohm/um, {capacitance:.4f} fF/um")
emit(f"nets without global-route wires take crowding {default_crowding:.2f}")
with open(os.path.join(out, "fit.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")

# Write the table
runs = "; ".join(f"{level['name']} of {level['run']}" for level in levels)
with open(args.table, "w") as table:
    table.write("# Layer RC of this block, generated by checks/rc_table.py (make rc-table). Do not edit: fit again.\n")
    table.write(f"# Fitted to OpenRCX extraction of the routed layouts of {runs}.\n")
    table.write("# Resistance in kohm/um (cuts in kohm), capacitance in fF/um. A layer's capacitance is c0 + c1 x crowding,\n")
    table.write("# where crowding is the mean count of global-route wires that share a net's gcells on its own layer.\n")
    table.write("# The global-route stage applies each net's own crowding. Stages without a route take each layer at its\n")
    table.write("# mean crowding over the estimated length of both levels, which the set_layer_rc lines carry.\n\n")
    table.write(f"set rc_fitted_layers {{{' '.join(fitted_layers)}}}\n")
    table.write("set rc_base_capacitance {" + " ".join(f"{layer} {base[layer]:.5e}" for layer in fitted_layers) + "}\n")
    table.write("set rc_crowding_capacitance {" + " ".join(f"{layer} {slope[layer]:.5e}" for layer in fitted_layers) + "}\n")
    table.write("set rc_layer_resistance {" + " ".join(f"{layer} {layer_resistance[layer]:.5e}" for layer in fitted_layers) + "}\n")
    table.write(f"set rc_default_crowding {default_crowding:.3f}\n")
    table.write(f"set rc_low_crowding {LOW_CROWDING:.1f}\n")
    table.write(f"set rc_high_crowding {HIGH_CROWDING:.1f}\n\n")
    for layer in fitted_layers:
        table.write(f"set_layer_rc -layer {layer} -resistance {layer_resistance[layer]:.5e} "
                    f"-capacitance {base[layer] + slope[layer] * placement_crowding[layer]:.5e}\n")
    for cut, value in via_resistance.items():
        table.write(f"set_layer_rc -via {cut} -resistance {value:.5e}\n")
    for use, (resistance, capacitance, _) in use_values.items():
        table.write(f"set_wire_rc -{use.lower()} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
say(f"wrote {args.table}")

# Judge the table as the correlation check will
failures = []
for level, (share, total) in zip(levels, results["all nets, with the crowding term"]):
    if share < NET_SHARE_PCT:
        failures.append(f"{level['name']} holds {share:.1f}% of long nets within 20%")
    if abs(total) > TOTAL_LIMIT_PCT:
        failures.append(f"{level['name']} total {total:+.1f}%")
if failures:
    netlist.fail(CHECK, "; ".join(failures))
print(f"CHECK {CHECK} PASS")

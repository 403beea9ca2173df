#!/usr/bin/env python3
# Layer RC table from extraction

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import spef

CHECK = "rc_table"
SHORTEST_NET_UM = 5.0
LONG_NET_UM = 20.0
NET_LIMIT_PCT = 20.0
NET_SHARE_PCT = 90.0
TOTAL_LIMIT_PCT = 5.0
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]

parser = argparse.ArgumentParser(description="Fit per-layer resistance and capacitance to OpenRCX extraction")
parser.add_argument("--final", required=True, nargs="+", help="routed databases, one for each level")
parser.add_argument("--extracted-spef", nargs="*", default=[], help="reuse these extractions, one for each database")
parser.add_argument("--wire-lengths", nargs="*", default=[], help="reuse these wire lengths, one for each database")
parser.add_argument("--out", required=True)
parser.add_argument("--table", required=True, help="the Tcl file to write")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

netlist.need_files(CHECK, args.final + args.extracted_spef + args.wire_lengths)
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)

# Extract each database and measure its wires
extraction = {}
lengths = {}
for index, database in enumerate(args.final):
    name = os.path.basename(os.path.dirname(os.path.abspath(database)))
    if index < len(args.extracted_spef):
        extracted = args.extracted_spef[index]
    else:
        extracted = os.path.join(out, f"{name}_extracted.spef")
        os.environ.update(CHECK_DATABASE=os.path.abspath(database), CHECK_SPEF=extracted)
        netlist.run(CHECK, OPENROAD + ["checks/extract.tcl"], os.path.join(out, f"{name}_extract.log"), args.timeout)
    if index < len(args.wire_lengths):
        lengths_file = args.wire_lengths[index]
    else:
        lengths_file = os.path.join(out, f"{name}_wire_lengths.txt")
        netlist.run(CHECK, ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                            "checks/wire_lengths.py", os.path.abspath(database), lengths_file],
                    os.path.join(out, f"{name}_wire_lengths.log"), args.timeout)
    netlist.need_files(CHECK, [extracted, lengths_file])
    extraction.update((f"{index}/{net}", values) for net, values in spef.read_nets(extracted).items())
    lengths.update((f"{index}/{net}", entry) for net, entry in spef.read_lengths(lengths_file).items())
    print(f"read the extraction and wire lengths of {database}", flush=True)
nets = [name for name in lengths if name in extraction and sum(lengths[name]["layers"].values()) >= SHORTEST_NET_UM]
if len(nets) < 100:
    netlist.fail(CHECK, f"only {len(nets)} routed nets of {SHORTEST_NET_UM:.0f} um or more match the extraction")
layers = sorted({layer for name in nets for layer in lengths[name]["layers"]}, key=lambda layer: int(layer[1:]))
cuts = sorted({cut for name in nets for cut in lengths[name]["vias"]}, key=lambda cut: int(cut[1:]))
print(f"fitting {len(nets)} nets on layers {' '.join(layers)}", flush=True)


def fit(matrix, values):
    """Least squares with every coefficient kept positive, dropping columns that come out negative."""
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], values, rcond=None)
        if (solution > 0).all() or len(active) == 1:
            break
        active.pop(int(numpy.argmin(solution)))
    result = numpy.zeros(matrix.shape[1])
    result[active] = solution
    return result


# Fit capacitance per um of each layer, and resistance per um of each layer with a resistance per via
length_matrix = numpy.array([[lengths[name]["layers"].get(layer, 0.0) for layer in layers] for name in nets])
via_matrix = numpy.array([[lengths[name]["vias"].get(cut, 0) for cut in cuts] for name in nets], dtype=float)
capacitance = numpy.array([extraction[name][0] for name in nets])
resistance = numpy.array([extraction[name][1] for name in nets])
layer_capacitance = fit(length_matrix, capacitance)
layer_resistance = fit(numpy.hstack([length_matrix, via_matrix]) if cuts else length_matrix, resistance)
via_resistance = layer_resistance[len(layers):]
layer_resistance = layer_resistance[:len(layers)]
predicted = length_matrix @ layer_capacitance
capacitance_error = 100.0 * (predicted.sum() - capacitance.sum()) / capacitance.sum()
long_nets = length_matrix.sum(axis=1) > LONG_NET_UM
net_errors = numpy.abs(predicted - capacitance)[long_nets] / numpy.maximum(capacitance[long_nets], 1e-9) * 100.0
share = 100.0 * (net_errors <= NET_LIMIT_PCT).sum() / max(len(net_errors), 1)
print(f"fitted capacitance: total {capacitance_error:+.2f}% from extracted, {share:.1f}% of {len(net_errors)} nets "
      f"over {LONG_NET_UM:.0f} um within {NET_LIMIT_PCT:.0f}%")

# Average each use over its own nets
averages = {}
for use in ("SIGNAL", "CLOCK"):
    chosen = [name for name in nets if lengths[name]["use"] == use]
    if not chosen:
        continue
    total_length = sum(sum(lengths[name]["layers"].values()) for name in chosen)
    averages[use] = (sum(extraction[name][1] for name in chosen) / total_length,
                     sum(extraction[name][0] for name in chosen) / total_length, len(chosen))
if "SIGNAL" not in averages:
    netlist.fail(CHECK, "no signal nets to average")

# Write the table
missing = [layer for layer, value in zip(layers, layer_capacitance) if value <= 0]
accepted = not missing and abs(capacitance_error) <= TOTAL_LIMIT_PCT and share >= NET_SHARE_PCT
written = args.table if accepted else args.table + ".rejected"
with open(written, "w") as table:
    table.write("# Layer RC correlated against OpenRCX, written by checks/rc_table.py\n")
    table.write(f"# Fitted to {len(nets)} routed nets of {' and '.join(os.path.abspath(path) for path in args.final)}\n")
    table.write("# Resistance in kohm/um (via in kohm) and capacitance in fF/um, as the Liberty units\n\n")
    for layer, resistance_value, capacitance_value in zip(layers, layer_resistance, layer_capacitance):
        table.write(f"set_layer_rc -layer {layer} -resistance {resistance_value:.5e} -capacitance {capacitance_value:.5e}\n")
    for cut, value in zip(cuts, via_resistance):
        if value > 0:
            table.write(f"set_layer_rc -via {cut} -resistance {value:.5e}\n")
    for use, (resistance_value, capacitance_value, count) in averages.items():
        table.write(f"set_wire_rc -{use.lower()} -resistance {resistance_value:.5e} -capacitance {capacitance_value:.5e}\n")
for layer, resistance_value, capacitance_value in zip(layers, layer_resistance, layer_capacitance):
    print(f"  {layer}: {1000 * resistance_value:.1f} ohm/um, {capacitance_value:.4f} fF/um")
for use, (resistance_value, capacitance_value, count) in averages.items():
    print(f"  {use.lower()} ({count} nets): {1000 * resistance_value:.1f} ohm/um, {capacitance_value:.4f} fF/um")
print(f"wrote {written}")
if missing:
    netlist.fail(CHECK, f"no positive capacitance fitted for {' '.join(missing)}")
if abs(capacitance_error) > TOTAL_LIMIT_PCT:
    netlist.fail(CHECK, f"the fitted table misses the extracted total by {capacitance_error:+.1f}%")
if share < NET_SHARE_PCT:
    netlist.fail(CHECK, f"the fitted table holds only {share:.1f}% of long nets within {NET_LIMIT_PCT:.0f}%")
print(f"CHECK {CHECK} PASS")

#!/usr/bin/env python3
# Wire estimate and stage slack correlation

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import spef

CHECK = "correlation"
TOTAL_LIMIT_PCT = 5.0
NET_LIMIT_PCT = 20.0
NET_SHARE_PCT = 90.0
LONG_NET_UM = 20.0
SLACK_LOSS_PS = 10.0
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]

parser = argparse.ArgumentParser(description="Hold a level's estimates before routing to its extracted final run")
parser.add_argument("--level", required=True, choices=["crf_slice", "crf_top"])
parser.add_argument("--placed", required=True)
parser.add_argument("--cts", required=True)
parser.add_argument("--estimate-spef", required=True, help="the estimate that the global-route stage timed with last")
parser.add_argument("--final", required=True)
parser.add_argument("--block-liberty", default="", help="the slice's slow view, for the top")
parser.add_argument("--extracted-spef", default="", help="reuse this extraction of the final database")
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

netlist.need_files(CHECK, [args.placed, args.cts, args.estimate_spef, args.final])
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)
tech = os.path.abspath(args.tech)
margins = {}
with open(os.path.join(args.tech, "stage_margins.tcl")) as handle:
    for line in handle:
        fields = line.replace("(", " ").replace(")", " ").split()
        if fields[:2] == ["set", "setup_margin"]:
            margins[fields[2]] = float(fields[3])
if "place" not in margins or "cts" not in margins:
    netlist.fail(CHECK, "no setup margins for place and cts in the stage margins")


def openroad(script, log, **settings):
    environment = {f"CHECK_{key.upper()}": value for key, value in settings.items()}
    os.environ.update(environment)
    netlist.run(CHECK, OPENROAD + [os.path.join("checks", script)], os.path.join(out, log), args.timeout)
    for key in environment:
        del os.environ[key]


# Extract the final database, or take the extraction given
extracted = args.extracted_spef or os.path.join(out, "extracted.spef")
if not args.extracted_spef:
    openroad("extract.tcl", "extract.log", database=os.path.abspath(args.final), spef=extracted)
netlist.need_files(CHECK, [extracted])
lengths_file = os.path.join(out, "wire_lengths.txt")
netlist.run(CHECK, ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                    os.path.join("checks", "wire_lengths.py"), os.path.abspath(args.final), lengths_file],
            os.path.join(out, "wire_lengths.log"), args.timeout)

# Read the estimate that the global-route stage wrote and timed with
estimated = args.estimate_spef
print(f"global-route estimate: {estimated}", flush=True)

# Compare wire capacitance, in total and on long nets
print("comparing wire capacitance", flush=True)
estimate_caps = spef.net_capacitance(estimated)
extract_caps = spef.net_capacitance(extracted)
lengths = spef.read_lengths(lengths_file)
common = sorted(set(estimate_caps) & set(extract_caps))
if not common:
    netlist.fail(CHECK, "no net is in both the estimate and the extraction")
estimate_total = sum(estimate_caps[name] for name in common)
extract_total = sum(extract_caps[name] for name in common)
total_error = 100.0 * (estimate_total - extract_total) / extract_total
long_nets = [name for name in common if sum(lengths.get(name, {}).get("layers", {}).values()) > LONG_NET_UM]
errors = []
for name in long_nets:
    errors.append((abs(estimate_caps[name] - extract_caps[name]) / max(extract_caps[name], 1e-9) * 100.0, name))
errors.sort()
within = sum(1 for error, _ in errors if error <= NET_LIMIT_PCT)
share = 100.0 * within / len(errors) if errors else 0.0
with open(os.path.join(out, "net_errors.txt"), "w") as handle:
    for error, name in reversed(errors):
        handle.write(f"{name} estimate {estimate_caps[name]:.3f} extracted {extract_caps[name]:.3f} fF, {error:.1f}%\n")
print(f"{len(common)} nets in both ({len(estimate_caps)} estimated, {len(extract_caps)} extracted)")
print(f"total wire capacitance: estimate {estimate_total / 1000:.2f} pF, extracted {extract_total / 1000:.2f} pF, "
      f"{total_error:+.1f}% (limit {TOTAL_LIMIT_PCT:.0f}%)")
print(f"nets over {LONG_NET_UM:.0f} um: {len(errors)}, {within} ({share:.1f}%) within {NET_LIMIT_PCT:.0f}% "
      f"(at least {NET_SHARE_PCT:.0f}% needed)")
for error, name in errors[-3:][::-1]:
    print(f"  worst: {name} {error:.0f}%")

# Find the setup slack of every endpoint after placement, the tree and extraction
slacks = {}
for stage, database in (("place", args.placed), ("cts", args.cts), ("route", args.final)):
    output = os.path.join(out, f"slack_{stage}.txt")
    openroad("endpoint_slack.tcl", f"slack_{stage}.log", database=os.path.abspath(database), stage=stage,
             level=args.level, output=output, tech=tech, block_liberty=args.block_liberty, spef=extracted)
    with open(output) as handle:
        slacks[stage] = dict((line.split()[0], float(line.split()[1])) for line in handle)
    print(f"{stage}: {len(slacks[stage])} endpoints", flush=True)

# Find endpoints that met their stage margin and then miss setup
losses = []
for stage in ("place", "cts"):
    met = [pin for pin, slack in slacks[stage].items() if slack >= margins[stage]]
    missing = [pin for pin in met if pin not in slacks["route"]]
    failing = [(slacks["route"][pin], pin) for pin in met if pin in slacks["route"] and slacks["route"][pin] < -SLACK_LOSS_PS]
    failing.sort()
    print(f"{stage}: {len(met)} endpoints met the {margins[stage]:.0f} ps margin, {len(failing)} of them miss setup by "
          f"more than {SLACK_LOSS_PS:.0f} ps after extraction, {len(missing)} not found there")
    for slack, pin in failing[:3]:
        print(f"  {pin}: {slacks[stage][pin]:.1f} ps at {stage}, {slack:.1f} ps extracted")
    if failing:
        losses.append(f"{len(failing)} endpoints that met the {stage} margin miss by up to {-failing[0][0]:.1f} ps")

failures = []
if abs(total_error) > TOTAL_LIMIT_PCT:
    failures.append(f"total wire capacitance {total_error:+.1f}%")
if share < NET_SHARE_PCT:
    failures.append(f"{share:.1f}% of long nets within {NET_LIMIT_PCT:.0f}%")
failures += losses
if failures:
    netlist.fail(CHECK, "; ".join(failures))
print(f"CHECK {CHECK} PASS")

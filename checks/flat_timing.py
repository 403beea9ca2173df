#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECK = "flat_timing"
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0

parser = argparse.ArgumentParser(description="Time the top with its four slices flat in OpenSTA")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef-slow", required=True)
parser.add_argument("--top-spef-fast", required=True)
parser.add_argument("--slice-spef-slow", required=True)
parser.add_argument("--slice-spef-fast", required=True)
parser.add_argument("--tech", default="build/tech")
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
args = parser.parse_args()

netlist.need_files(CHECK, [args.top_netlist, args.slice_netlist, args.top_spef_slow, args.top_spef_fast,
                           args.slice_spef_slow, args.slice_spef_fast])
os.makedirs(args.out, exist_ok=True)
spefs = {"slow": (args.top_spef_slow, args.slice_spef_slow), "fast": (args.top_spef_fast, args.slice_spef_fast)}

def stop(reason):
    for process, log, _ in running.values():
        process.kill()
    netlist.fail(CHECK, reason)


# Start one sta session for each mode and corner
sessions = [(mode, corner) for mode in args.modes for corner in ("slow", "fast")]
waiting = list(sessions)
running = {}
results = {}
start = time.time()
while waiting or running:
    while waiting and len(running) < args.jobs:
        mode, corner = waiting.pop(0)
        folder = os.path.join(os.path.abspath(args.out), f"{mode}_{corner}")
        environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=folder,
                           CHECK_TECH=os.path.abspath(args.tech),
                           CHECK_TOP_NETLIST=os.path.abspath(args.top_netlist),
                           CHECK_SLICE_NETLIST=os.path.abspath(args.slice_netlist),
                           CHECK_TOP_SPEF=os.path.abspath(spefs[corner][0]),
                           CHECK_SLICE_SPEF=os.path.abspath(spefs[corner][1]))
        log = open(os.path.join(args.out, f"{mode}_{corner}.log"), "w")
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    os.path.join(netlist.ROOT, "checks", "flat_timing.tcl")],
                                   stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=netlist.ROOT)
        running[(mode, corner)] = (process, log, time.time())
        print(f"started sta, {mode} mode at the {corner} corner", flush=True)
    time.sleep(5)
    for key, (process, log, began) in list(running.items()):
        if process.poll() is None:
            if time.time() - began > args.timeout:
                stop(f"sta ran past {args.timeout} s ({key[0]} {key[1]})")
            continue
        log.close()
        del running[key]
        figures = {}
        done = False
        with open(log.name) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["RESULT"]:
                    figures[fields[1]] = float(fields[2])
                elif fields[:1] == ["FLAT"] and fields[1] == "DONE":
                    done = True
                elif fields[:2] == ["FLAT", "FAIL:"]:
                    stop(" ".join(fields[2:]))
        if process.returncode != 0 or not done:
            stop(f"sta stopped in {key[0]} mode at the {key[1]} corner, see {log.name}")
        results[key] = figures
        print(f"finished {key[0]} {key[1]} after {time.time() - start:.0f} s", flush=True)

# Judge the parasitics that were read
failures = []
for mode, corner in sessions:
    folder = os.path.join(args.out, f"{mode}_{corner}")
    with open(os.path.join(args.out, f"{mode}_{corner}.log")) as handle:
        spef_warnings = [line.strip() for line in handle if ".spef line" in line]
    if spef_warnings:
        print(f"note: {len(spef_warnings)} SPEF warnings in {mode} {corner}, first: {spef_warnings[0]}")
    listed = None
    with open(os.path.join(folder, "annotation.txt")) as handle:
        for line in handle:
            if not line.startswith("Found"):
                continue
            if "partially unannotated" in line:
                if int(line.split()[1]) > 0:
                    failures.append(f"{line.strip().rstrip('.')} ({mode} {corner})")
            elif "unannotated" in line:
                listed = int(line.split()[1])
    if listed is None:
        stop(f"no count of unannotated drivers in {handle.name}")
    # An unannotated driver fails unless it has no load at all
    loaded, unloaded = [], []
    with open(os.path.join(folder, "annotation_loads.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                stop(f"unparsed line in {handle.name}: {line.strip()}")
            (unloaded if fields[1] == "0" else loaded).append(fields[0])
    if len(loaded) + len(unloaded) != listed:
        stop(f"{listed} unannotated drivers counted but {len(loaded) + len(unloaded)} listed ({mode} {corner})")
    if unloaded:
        print(f"note: {len(unloaded)} unannotated drivers have no load in {mode} {corner}, first: {', '.join(unloaded[:3])}")
    if loaded:
        failures.append(f"Found {len(loaded)} unannotated drivers with loads ({mode} {corner}), first: {', '.join(loaded[:3])}")

# Judge setup at the slow corner and hold at both
print("mode   corner  check  WNS (ps)   TNS (ps)   failing endpoints")
for mode in args.modes:
    for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
        figures = results[(mode, corner)]
        wns, tns, count = figures[f"{check}_wns_ps"], figures[f"{check}_tns_ps"], int(figures[f"{check}_failing_endpoints"])
        print(f"{mode:6s} {corner:6s}  {check:5s}  {wns:9.1f}  {tns:9.1f}  {count}")
        if wns < 0:
            failures.append(f"{check} in {mode} at {corner} misses by {-wns:.1f} ps on {count} endpoints")

# Judge insertion delay and skew over both levels, functional mode
if "func" in args.modes:
    for corner in ("slow", "fast"):
        arrivals = []
        missing = []
        with open(os.path.join(args.out, f"func_{corner}", "insertion.txt")) as handle:
            for line in handle:
                pin, value = line.split()
                if value == "none":
                    missing.append(pin)
                else:
                    arrivals.append((float(value), pin))
        arrivals.sort()
        if not arrivals:
            failures.append(f"no clock arrivals at the {corner} corner")
            continue
        latest, earliest = arrivals[-1], arrivals[0]
        skew = latest[0] - earliest[0]
        print(f"{corner} corner: {len(arrivals)} clock pins, insertion {earliest[0]:.1f} to {latest[0]:.1f} ps, skew {skew:.1f} ps")
        print(f"  latest:   " + ", ".join(f"{pin} {value:.1f}" for value, pin in arrivals[-3:][::-1]))
        print(f"  earliest: " + ", ".join(f"{pin} {value:.1f}" for value, pin in arrivals[:3]))
        if missing:
            failures.append(f"{len(missing)} clock pins without arrival at {corner}, first {missing[0]}")
        if latest[0] > INSERTION_LIMIT_PS:
            over = sum(1 for value, _ in arrivals if value > INSERTION_LIMIT_PS)
            failures.append(f"insertion {latest[0]:.1f} ps at {latest[1]} ({corner}, {over} pins over {INSERTION_LIMIT_PS:.0f})")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"skew {skew:.1f} ps at {corner}, {latest[1]} against {earliest[1]}")

if failures:
    for line in failures:
        print("  " + line)
    netlist.fail(CHECK, "; ".join(failures))
print(f"CHECK {CHECK} PASS")

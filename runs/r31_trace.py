#!/usr/bin/env python3
"""Allocator trace of a random seed's dump"""
import argparse
import re
import sys


def read_vcd(path, wanted):
    codes = {}
    scope = []
    values = {}
    samples = {}
    clock_code = None
    cycle_code = None
    last_clock = "0"
    before_step = {}
    with open(path) as vcd:
        in_header = True
        for line in vcd:
            line = line.strip()
            if not line:
                continue
            if in_header:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var"):
                    parts = line.split()
                    code = parts[3]
                    name = ".".join(scope[1:] + [parts[4]])
                    if parts[4] == "clk" and clock_code is None:
                        clock_code = code
                    if name == "cycle":
                        cycle_code = code
                    if any(re.fullmatch(pattern, name) for pattern in wanted) or code in (clock_code, cycle_code):
                        codes.setdefault(code, []).append(name)
                elif line.startswith("$enddefinitions"):
                    in_header = False
                continue
            if line[0] == "#":
                before_step = dict(values)
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:]
            else:
                continue
            if code == clock_code:
                # Sample every signal as it stood before the time step of the rising edge, under the cycle it closes
                if value == "1" and last_clock == "0" and cycle_code in before_step:
                    samples[int(before_step[cycle_code], 2)] = before_step
                last_clock = value
            if code in codes:
                values[code] = value
    if clock_code is None or cycle_code is None:
        sys.exit("r31_trace: no clock or cycle in the dump")
    return codes, samples


def bits(value, offset, count):
    return [index for index in range(count) if int(value, 2) >> (offset + index) & 1] if set(value) <= {"0", "1"} else value


def allocator_view(codes, samples, first, last, stage, port):
    by_name = {name: code for code, names in codes.items() for name in names}
    alloc = "tb.dut.u_xbar_alloc."
    stage_in = f"tb.dut.u_xbar_in{stage}."
    print(f"cycle | stage {stage}: ports pending, atomic pending, may take atomic before ports, pick "
          f"| port {port}: granted sources | atomic unit: granted sources | port {port} pins in this cycle")
    if not any(cycle in samples for cycle in range(first, last + 1)):
        sys.exit(f"r31_trace: the dump holds none of cycles {first} to {last}")
    for cycle in range(first, last + 1):
        if cycle not in samples:
            continue
        value = {name: samples[cycle].get(code, "x") for name, code in by_name.items()}
        pending = bits(value[stage_in + "port_pending_next"], 0, 4)
        atomic = value[stage_in + "atomic_pending_next"]
        # The allocator before r29 has no such term
        may_lead = bits(value[alloc + "atomic_may_lead"], 4 * stage, 4) if alloc + "atomic_may_lead" in value else "-"
        pick = ["atomic" if d == 4 else f"port {d}" for d in bits(value[alloc + "arbiter_grant"], 5 * stage, 5)]
        port_grant = bits(value[alloc + "match_next"], 5 * port, 5)
        atomic_grant = bits(value[alloc + "match_next"], 20, 5)
        pins = "-"
        if value[f"tb.dut.cp{port}_req_valid"] == "1":
            tag = int(value[f"tb.dut.cp{port}_req_tag"], 2)
            serial = int(value[f"tb.dut.cp{port}_req_data"], 2) & 0xFFFFFFFF
            pins = f"{serial:08x} of cluster {tag >> 7 & 3}"
        print(f"{cycle:5d} | {pending} {atomic} {may_lead} {pick} | {port_grant} | {atomic_grant} | {pins}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int)
    parser.add_argument("signals", nargs="*", help="regular expressions on dotted names below the wrapper")
    parser.add_argument("--stage", type=int, help="print the allocator's view of this input stage")
    parser.add_argument("--port", type=int, default=0, help="and of this coprocessor port")
    options = parser.parse_args()
    if options.stage is not None:
        wanted = [r"tb\.dut\.u_xbar_alloc\.(atomic_may_lead|arbiter_grant|match_next)",
                  rf"tb\.dut\.u_xbar_in{options.stage}\.(port_pending_next|atomic_pending_next)",
                  rf"tb\.dut\.cp{options.port}_req_(valid|tag|data)"]
        codes, samples = read_vcd(options.vcd, wanted)
        allocator_view(codes, samples, options.first, options.last, options.stage, options.port)
        return
    codes, samples = read_vcd(options.vcd, options.signals)
    names = sorted({(name, code) for code, list_of_names in codes.items() for name in list_of_names
                    if any(re.fullmatch(pattern, name) for pattern in options.signals)})
    if not names:
        sys.exit("r31_trace: no signal matched")
    if not any(cycle in samples for cycle in range(options.first, options.last + 1)):
        sys.exit(f"r31_trace: the dump holds none of cycles {options.first} to {options.last}")
    print("cycle " + " | ".join(name.split(".")[-1] for name, _ in names))
    for name, _ in names:
        print("  " + name)
    for cycle in range(options.first, options.last + 1):
        if cycle not in samples:
            continue
        row = []
        for name, code in names:
            value = samples[cycle].get(code, "?")
            row.append(value if len(value) <= 1 else f"{int(value, 2):x}" if set(value) <= {"0", "1"} else value)
        print(f"{cycle:5d} " + " | ".join(row))


if __name__ == "__main__":
    main()

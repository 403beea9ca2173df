#!/usr/bin/env python3
# Route crowding and the crowding term of the wire estimate

import argparse
import sys
from collections import defaultdict


def read_segments(path):
    """Each net's wire segments of the global route, as (layer, x0, y0, x1, y1) in database units."""
    segments = defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                current = segments[fields[0].replace("\\", "")]
            elif len(fields) == 6 and current is not None and fields[2] == fields[5] and fields[:2] != fields[3:5]:
                current.append((fields[2], int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])))
    return segments


def crowding(segments):
    """The mean count of wires that share a net's gcells on its own layer, the net included."""
    steps = [abs(x1 - x0) + abs(y1 - y0) for items in segments.values() for _, x0, y0, x1, y1 in items]
    if not steps:
        return {}
    gcell = min(steps)

    def gcells(x0, y0, x1, y1):
        low, high = sorted((x0, x1)) if y0 == y1 else sorted((y0, y1))
        for position in range(low, high, gcell):
            middle = (position + gcell // 2) // gcell
            yield (middle, y0 // gcell) if y0 == y1 else (x0 // gcell, middle)

    counts = defaultdict(int)
    for items in segments.values():
        for layer, x0, y0, x1, y1 in items:
            for cell in gcells(x0, y0, x1, y1):
                counts[(layer, cell)] += 1
    result = {}
    for name, items in segments.items():
        usage = [counts[(layer, cell)] for layer, x0, y0, x1, y1 in items for cell in gcells(x0, y0, x1, y1)]
        if usage:
            result[name] = sum(usage) / len(usage)
    return result


def blend(low_path, high_path, output_path, net_crowding, low_crowding, high_crowding, default_crowding):
    """Write the estimate at each net's crowding, between two estimates of one route made at a low and a high crowding."""
    names = {}
    section = None
    weight = 0.0
    nets = 0
    with open(low_path) as low, open(high_path) as high, open(output_path, "w") as output:
        for number, (low_line, high_line) in enumerate(zip(low, high), 1):
            fields = low_line.split()
            high_fields = high_line.split()
            if fields and fields[0] == "*NAME_MAP":
                section = "map"
            elif fields and fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                weight = (net_crowding.get(name, default_crowding) - low_crowding) / (high_crowding - low_crowding)
                section = "net"
                nets += 1
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            if low_line == high_line:
                output.write(low_line)
                continue

            # Only capacitance may differ between the two estimates
            if len(fields) != len(high_fields) or fields[:-1] != high_fields[:-1] or not (
                    fields[0] == "*D_NET" or section == "*CAP"):
                raise ValueError(f"line {number} differs in more than its capacitance:\n{low_line}{high_line}")
            value = float(fields[-1]) + weight * (float(high_fields[-1]) - float(fields[-1]))
            output.write(" ".join(fields[:-1] + [f"{value:.6g}"]) + "\n")
        if low.readline() or high.readline():
            raise ValueError("the two estimates differ in length")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Apply the crowding term to a global-route estimate")
    parser.add_argument("--segments", required=True, help="write_global_route_segments output")
    parser.add_argument("--low", required=True, help="estimate at the low crowding")
    parser.add_argument("--high", required=True, help="estimate at the high crowding")
    parser.add_argument("--low-crowding", type=float, required=True)
    parser.add_argument("--high-crowding", type=float, required=True)
    parser.add_argument("--default-crowding", type=float, required=True, help="for nets without a global-route wire")
    parser.add_argument("--out", required=True, help="the estimate to write")
    parser.add_argument("--crowding", required=True, help="each net's crowding, to write")
    args = parser.parse_args()

    segments = read_segments(args.segments)
    net_crowding = crowding(segments)
    if not net_crowding:
        print(f"CROWDING FAIL: no global-route wires in {args.segments}")
        sys.exit(1)
    with open(args.crowding, "w") as handle:
        handle.write("# net, then the mean wires per gcell on its layers along its global route\n")
        for name in sorted(net_crowding):
            handle.write(f"{name} {net_crowding[name]:.3f}\n")
    try:
        nets = blend(args.low, args.high, args.out, net_crowding, args.low_crowding, args.high_crowding, args.default_crowding)
    except ValueError as error:
        print(f"CROWDING FAIL: {error}")
        sys.exit(1)
    mean = sum(net_crowding.values()) / len(net_crowding)
    print(f"Crowding: {len(net_crowding)} of {nets} nets have global-route wires, mean {mean:.2f} wires per gcell; "
          f"wrote {args.out}")

    # Name the net that the term moves most, for the stage's log
    lengths = {name: sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in items) for name, items in segments.items()}
    example = max(net_crowding, key=lambda name: (net_crowding[name] - args.default_crowding) * lengths.get(name, 0))
    print(f"Crowding: example {example} at {net_crowding[example]:.2f} wires per gcell")


if __name__ == "__main__":
    main()

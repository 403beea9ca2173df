#!/usr/bin/env python3
# Input pins on nets without a driver

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
header = text[:text.index(";", text.index("module ")) + 1]
body = text[len(header):]
inputs = {}
for msb, lsb, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
    inputs[name] = (msb, lsb)
driven = set()
for name, (msb, lsb) in inputs.items():
    if msb:
        driven |= {f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
    driven.add(name)
used = {}
for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.M | re.S):
    master, name, pins = match.groups()
    if master in ("module", "wire", "input", "output", "assign"):
        continue
    for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
        text_net = re.sub(r"\s+", "", pin.group(2))
        nets = text_net.strip("{}").split(",") if text_net.startswith("{") else [text_net]
        for net in nets:
            if pin.group(1) in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L", "rdata_out") or (master == "crf_slice" and re.match(r"(cl_req_credit|cl_rsp_valid|cl_rsp_group|cl_rsp_data|tl_req_valid|tl_req_id|tl_req_data|evt_|scan_out)", pin.group(1))):
                driven.add(net)
            else:
                used.setdefault(net, (name, master, pin.group(1)))
for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
    driven.add(target)
undriven = {net: where for net, where in used.items() if net not in driven and not net.startswith("1'b")}
print(f"{len(undriven)} nets read but not driven")
for net, where in list(undriven.items())[:int(sys.argv[2]) if len(sys.argv) > 2 else 30]:
    print("  ", net, where)

#!/usr/bin/env python3
"""Copies of a routed netlist with one scan link broken: one flop skipped, or one SI tied low."""

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: break_chain.py NETLIST OUTPUT_FOLDER")
text = Path(sys.argv[1]).read_text()
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# scan flops by name, with the nets on QN and SI
flop = re.compile(r"(\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\()(.*?)\);", re.S)
flops = {}
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)))
    flops[match.group(2)] = (match.start(3), match.end(3), pins)
by_output = {pins["QN"]: name for name, (_, _, pins) in flops.items()}

# the first flop, in name order, whose SI comes straight from another flop's QN
name = next(name for name in sorted(flops) if flops[name][2]["SI"] in by_output)
skipped = by_output[flops[name][2]["SI"]]
start, end, pins = flops[name]


def rewire(net):
    body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end])
    return text[:start] + body + text[end:]


(folder / "skip.v").write_text(rewire(flops[skipped][2]["SI"]))
(folder / "tied.v").write_text(rewire("1'b0"))
print(f"skip.v: {name} takes SI from {flops[skipped][2]['SI']}, so {skipped} leaves its chain")
print(f"tied.v: {name} has SI tied to 1'b0")

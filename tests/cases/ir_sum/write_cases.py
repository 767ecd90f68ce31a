#!/usr/bin/env python3
"""Writes the report.json files (and two voltage files) that scripts/ir_sum.py is tried on."""

import json
from pathlib import Path

HERE = Path(__file__).parent


def report(drops, status="pass", extra_items=()):
    items = [{"name": f"drop/{net}", "status": "pass" if percent <= bar else "fail",
              "text": f"{percent:.5g} % (at most {bar:g}), {millivolts:.4g} mV at {instance} ({x:g}, {y:g})"}
             for net, percent, millivolts, instance, x, y, bar in drops]
    return {"written_by": "tests/cases/ir_sum/write_cases.py", "version": 1, "name": "case", "verdict": "PARTIAL", "not_run": [], "figures": {},
            "checks": {"ir": {"status": status, "items": items + list(extra_items), "figures": {}, "notes": []}}}


def write(path, data):
    (HERE / path).parent.mkdir(parents=True, exist_ok=True)
    (HERE / path).write_text(json.dumps(data, indent=1) + "\n")


sram = "u_stream_buf.g_bank[3].u_high.u_ram"
spine = "u_ret_xbar._41020_"
slice_run = report([("VDD", 0.82, 5.74, sram, 61.2, 140.3, 1), ("VSS", 0.64, 4.48, sram, 61.2, 140.3, 1)])

# within: the top's worst drop is in the spine, and its voltage files give the slices' pins
write("within/slice/report.json", slice_run)
write("within/top/report.json", report([("VDD", 1.85, 12.95, spine, 702.4, 88.1, 2),
                                        ("VSS", 1.62, 11.34, spine, 702.4, 88.1, 2)]))
for net, volts, worst in (("VDD", [0.6915, 0.6902, 0.6911, 0.6907], 0.68705),
                          ("VSS", [0.0071, 0.0089, 0.0080, 0.0066], 0.01134)):
    rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    rows += [f"u_slice{index},{net},M9,{100 + 300 * index},400,{value}" for index, value in enumerate(volts)]
    rows += [f"{spine},{net},M1,702.4,88.1,{worst}"]
    (HERE / f"within/top/ir/{net}.voltage.csv").parent.mkdir(parents=True, exist_ok=True)
    (HERE / f"within/top/ir/{net}.voltage.csv").write_text("\n".join(rows) + "\n")

# over: no voltage files, so the top's worst drop counts, and VDD adds up to 3.27%
write("over/slice/report.json", report([("VDD", 0.97, 6.79, sram, 61.2, 140.3, 1),
                                        ("VSS", 0.64, 4.48, sram, 61.2, 140.3, 1)]))
write("over/top/report.json", report([("VDD", 2.30, 16.1, "u_mesh_port2._1203_", 720.0, 1010.5, 2),
                                      ("VSS", 1.62, 11.34, spine, 702.4, 88.1, 2)], status="fail"))

# no_section: the top's run left the ir check out
no_section = report([])
del no_section["checks"]["ir"]
no_section["not_run"] = ["ir", "drc", "lvs"]
write("no_section/slice/report.json", slice_run)
write("no_section/top/report.json", no_section)

# one_rail: the top gives VDD alone
write("one_rail/slice/report.json", slice_run)
write("one_rail/top/report.json", report([("VDD", 1.85, 12.95, spine, 702.4, 88.1, 2)]))

# no_value: the solver gave no voltage for VSS
write("no_value/slice/report.json", slice_run)
write("no_value/top/report.json", report([("VDD", 1.85, 12.95, spine, 702.4, 88.1, 2)], status="fail",
      extra_items=[{"name": "drop/VSS", "status": "fail", "text": "no value was measured (got None)"}]))

# stale: the top's run names an input that has changed since
stale = report([("VDD", 1.85, 12.95, spine, 702.4, 88.1, 2), ("VSS", 1.62, 11.34, spine, 702.4, 88.1, 2)])
stale["inputs"] = {"signoff/jujube_src.limits.toml": "0" * 64}
write("stale/slice/report.json", slice_run)
write("stale/top/report.json", stale)

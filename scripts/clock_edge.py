#!/usr/bin/env python3
"""Clock-edge check of the clock gates (make clock-edge, make clock-edge-case).

Runs the sign-off bench, each of design.json's bench runs with the first clock's period last as
the sign-off does, on the RTL with tb/clock_edge_watch.sv bound into every cell_clock_gate. The
simulator's command line comes from SIMULATE (tools/tools.mk). A run passes when the simulator
exits 0, the bench prints BENCH PASS and no BENCH FAIL, and the watch's last line reports at least
one gate and one gated rise and none off the source clock's rising edge. A run whose summary line
is missing or unparsed fails.

--gate FILE replaces rtl/cell_clock_gate.v (the bad input, tests/cases/clock_edge/). With
--expect-fail every run that it makes must fail by the watch (gated rises off the source clock's
rising edge), and the script exits 0 only then.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"^clock edge: (\d+) gates, (\d+) gated rises, (\d+) off the source clock's rising edge$")


def judge(log_text, status):
    """Returns (passed, early, reason) for one run's log; early is None without a summary."""
    lines = log_text.splitlines()
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("clock edge: ") and "gates," in line]
    if not summaries or summaries[-1] is None:
        return False, None, "no clock-edge summary line"
    gates, rises, early = (int(value) for value in summaries[-1].groups())
    reasons = []
    if status != 0:
        reasons.append(f"simulator exit {status}")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        reasons.append("BENCH FAIL")
    if gates == 0 or rises == 0:
        reasons.append(f"{gates} gates and {rises} rises watched")
    if early:
        reasons.append(f"{early} gated rises off the source clock's rising edge")
    figures = f"{gates} gates, {rises} gated rises, {early} off edge"
    return not reasons, early, figures + ("; " + ", ".join(reasons) if reasons else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate", default="rtl/cell_clock_gate.v")
    parser.add_argument("--runs", default="", help="plusargs entries to run, by test name; default all")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("clock-edge: SIMULATE is not set")
    design = json.load(open("design.json"))
    bench = design["bench"]
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir("rtl") if name.endswith(".v"))
    rtl = [path for path in rtl if path != "rtl/cell_clock_gate.v"] + [args.gate]
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".v"))
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if args.runs:
        wanted = args.runs.split(",")
        runs = [run for run in runs if re.search(r"\+test=(\S+)", run).group(1) in wanted]
        if len(runs) != len(wanted):
            sys.exit(f"clock-edge: runs {wanted} not all in design.json")
    os.makedirs(args.out, exist_ok=True)

    results = []
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        command = shlex.split(simulate) + ["--seed", "1", "--top", bench["top"], "--top", "clock_edge_report"]
        command += rtl + models + bench["files"] + ["tb/clock_edge_watch.sv"]
        command += [f"+incdir+{folder}" for folder in bench["inc"]]
        command += shlex.split(run) + [f"+period_ns={period}"]
        log_path = os.path.join(args.out, name + ".log")
        with open(log_path + ".cmd", "w") as handle:
            handle.write(shlex.join(command) + "\n")
        with open(log_path, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        passed, early, reason = judge(open(log_path).read(), status)
        # on the bad input a run counts as caught only by the watch itself
        results.append(passed if not args.expect_fail else not (early or 0))
        print(f"clock edge: {name}: {'pass' if passed else 'FAIL'} ({reason})")

    failed = results.count(False)
    if args.expect_fail:
        ok = failed == len(results) and results
        print(f"clock edge case {args.gate}: {'caught' if ok else 'NOT CAUGHT'} "
              f"({failed} of {len(results)} runs fail by the watch)")
    else:
        ok = failed == 0 and results
        print(f"clock edge: {'pass' if ok else 'FAIL'} ({len(results) - failed} of {len(results)} runs pass)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

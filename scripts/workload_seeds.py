#!/usr/bin/env python3
"""The sustained workload's rates over several seeds (make workload-seeds).

Runs the sign-off bench's workload test (design.json's bench, the first clock's period last, as
the sign-off does) on the RTL once for each seed from 1 to --seeds, and writes a table of each
seed's returns and releases per cycle and its demand and promote latencies, with the mean, least
and greatest rate. The simulator's command line comes from SIMULATE (tools/tools.mk).

A seed counts only when the simulator exits 0, the bench prints BENCH PASS and no BENCH FAIL,
and each of the four FIGURE lines is there and parses. Any seed that does not count makes the
script exit 1 with no summary. --logs FOLDER judges the logs already in FOLDER (seed1.log and
on) without running the bench; tests/cases/workload_seeds holds a log with a figure line cut
short, on which make workload-seeds-case must see the script fail.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

FIGURES = ("returns_per_cycle", "releases_per_cycle", "demand_latency_cycles", "promote_latency_cycles")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
NUMBER = re.compile(r"^\d+(\.\d+)?$")


def judge(text, status):
    """Returns (figures, reasons) for one seed's log; figures is None when the seed does not count."""
    lines = text.splitlines()
    found = {}
    reasons = []
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) in FIGURES:
            if not NUMBER.match(match.group(2)):
                reasons.append(f"unparsed figure line '{line}'")
            else:
                found[match.group(1)] = float(match.group(2))
        elif line.startswith("FIGURE") and any(line.startswith(f"FIGURE {name}") for name in FIGURES):
            reasons.append(f"unparsed figure line '{line}'")
    missing = [name for name in FIGURES if name not in found]
    if missing:
        reasons.append("no figure " + ", ".join(missing))
    if status != 0:
        reasons.append(f"simulator exit {status}")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        reasons.append("BENCH FAIL")
    return (None if reasons else found), reasons


def run_seed(seed, out):
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("workload-seeds: SIMULATE is not set")
    design = json.load(open("design.json"))
    bench = design["bench"]
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir("rtl") if name.endswith(".v"))
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".v"))
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(simulate) + ["--seed", "1", "--top", bench["top"]]
    command += rtl + models + bench["files"]
    command += [f"+incdir+{folder}" for folder in bench["inc"]]
    command += ["+test=workload", f"+seed={seed}", f"+period_ns={period}"]
    log_path = os.path.join(out, f"seed{seed}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path, "a") as log:
        log.write(f"workload-seeds: simulator exit {status}\n")
    return log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--logs", help="judge the logs in this folder instead of running the bench")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rows = []
    failed = []
    for seed in range(1, args.seeds + 1):
        if args.logs:
            log_path = os.path.join(args.logs, f"seed{seed}.log")
            if not os.path.exists(log_path):
                failed.append(f"seed {seed}: no log {log_path}")
                continue
        else:
            log_path = run_seed(seed, args.out)
        text = open(log_path).read()
        exits = re.findall(r"^workload-seeds: simulator exit (-?\d+)$", text, re.M)
        status = int(exits[-1]) if exits else 1
        figures, reasons = judge(text, status)
        if figures is None:
            failed.append(f"seed {seed}: " + ", ".join(reasons + ([] if exits else ["no simulator exit line"])))
        else:
            rows.append((seed, figures))

    table = ["seed  returns/cycle  releases/cycle  demand latency  promote latency"]
    for seed, figures in rows:
        table.append(f"{seed:>4}  {figures['returns_per_cycle']:>13.3f}  {figures['releases_per_cycle']:>14.3f}"
                     f"  {figures['demand_latency_cycles']:>14.0f}  {figures['promote_latency_cycles']:>15.0f}")
    if failed:
        table += ["FAIL " + line for line in failed]
        table.append(f"workload-seeds: FAIL, {len(failed)} of {args.seeds} seeds did not count; no summary")
        status = 1
    else:
        summary = []
        for name, label in (("returns_per_cycle", "returns"), ("releases_per_cycle", "releases")):
            values = [figures[name] for _, figures in rows]
            summary.append(f"{label} per cycle mean {sum(values) / len(values):.3f}, "
                           f"{min(values):.3f} to {max(values):.3f}")
        latencies = [max(figures[name] for _, figures in rows) for name in FIGURES[2:]]
        table.append(f"workload-seeds: {len(rows)} seeds; " + "; ".join(summary)
                     + f"; longest demand latency {latencies[0]:.0f}, promote {latencies[1]:.0f} cycles")
        status = 0
    report = "\n".join(table) + "\n"
    open(os.path.join(args.out, "seeds.txt"), "w").write(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())

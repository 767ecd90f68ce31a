#!/usr/bin/env python3
"""One table of the slice ports from the four flat timing reports."""
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
NUMBER = r"-?\d+(?:\.\d+)?|-"
PORT = re.compile(rf"port +(\S+) +(input|output) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER})"
                  rf" +({NUMBER}) +(\S+) +(\S+) +({NUMBER}) +({NUMBER}) +(\S+) +(\S+)$")
OVERALL = re.compile(rf"overall +wns ({NUMBER}) +tns ({NUMBER}) +whs ({NUMBER}) +ths ({NUMBER}) +unconstrained (\d+)$")
ANNOTATION = re.compile(r"annotation +(slice|flat) +unannotated (\d+) +partial (\d+) +unconnected (\d+)$")
STATISTICS = r"(\d+) +min ({0}) +max ({0}) +mean ({0})".format(NUMBER)
CLOCK = re.compile(rf"clock +(u_slice\d) +(\S+) +port_registers {STATISTICS} +spine_registers {STATISTICS}$")
ALONE = re.compile(rf"clock +alone +(\S+) +port_registers {STATISTICS}$")
CLOCK_PIN = re.compile(rf"clock +(u_slice\d) +clk_pin +({NUMBER})$")
UNTIMED = re.compile(r"untimed +(\S+) +(?:input|output) +(.+)$")
TIME = re.compile(r"time +(slice|flat) +(\d+) s$")
READ = re.compile(r"read +(\S+) +(\S+) +(\S+ \S+)$")
OTHER = re.compile("|".join([r"flat timing +mode \S+ +corner \S+", r"# +port .*", r"end +\S+ +\S+",
                             rf"instance +\S+(?: +u_slice\d +(?:{NUMBER}) +(?:{NUMBER})){{4}}",
                             r"unconstrained +\S+", r"unannotated +(?:slice|flat) +\S+"]) + "$")


def read_report(path, mode, corner, problems):
    report = {"ports": {}, "untimed": [], "clocks": [], "times": {}, "read": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split() != ["end", mode, corner]:
        problems.append(f"{path}: no closing line 'end {mode} {corner}', so the session did not finish")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if match := PORT.match(line):
            name, direction, bits, *values = match.groups()
            report["ports"][name] = dict(direction=direction, bits=int(bits), budget_max=values[0], budget_min=values[1],
                                         alone_setup=values[2], alone_hold=values[3], setup=values[4:7], margin=values[7],
                                         hold=values[8:11])
            if values[4] == "-" and values[8] == "-":
                problems.append(f"{path}: slice port {name} has no flat path")
        elif match := OVERALL.match(line):
            report["overall"] = match.groups()
        elif match := ANNOTATION.match(line):
            label, missing, partial, _ = match.groups()
            report.setdefault("annotation", {})[label] = (missing, partial)
            if int(missing) or int(partial):
                problems.append(f"{path}: {missing} drivers without parasitics and {partial} in part ({label})")
        elif match := CLOCK.match(line):
            report["clocks"].append(match.groups())
        elif match := ALONE.match(line):
            report.setdefault("alone", {})[match[1]] = match.groups()[1:]
        elif match := CLOCK_PIN.match(line):
            report.setdefault("clock_pins", {})[match[1]] = match[2]
        elif match := UNTIMED.match(line):
            report["untimed"].append(f"{match[1]} ({match[2]})")
        elif match := TIME.match(line):
            report["times"][match[1]] = int(match[2])
        elif match := READ.match(line):
            report["read"].append(match.groups())
        elif OTHER.match(line):
            pass
        else:
            problems.append(f"{path}:{number}: line not understood: {line}")
    for part, label in (("overall", "overall figures"), ("annotation", "annotation counts"),
                        ("alone", "clock arrival in the slice alone"), ("clock_pins", "clock arrival at the slices' clk pins")):
        if part not in report:
            problems.append(f"{path}: no {label}")
    return report


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat")
    problems = []
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.rpt"
            if not path.exists():
                problems.append(f"{path}: missing")
                continue
            reports[mode, corner] = read_report(path, mode, corner, problems)
    for mode in MODES:
        names = [set(reports[mode, corner]["ports"]) for corner in CORNERS if (mode, corner) in reports]
        if names and any(other != names[0] for other in names):
            problems.append(f"{mode}: the corners time different sets of ports")
    summary = folder / "summary.txt"
    summary.unlink(missing_ok=True)
    if problems:
        print("\n".join(problems), file=sys.stderr)
        print(f"flat summary FAIL: {len(problems)} problems", file=sys.stderr)
        return 1

    text = []
    rows = []
    read = reports["func", "SS"]["read"]
    text.append("Flat timing of jujube_src with u_slice0 to u_slice3 flattened, times in ps")
    text += [f"  {role}  {file}  {date}" for role, file, date in read if role != "slice_sdc"]
    text.append("")
    text.append(f"{'mode':6} {'corner':6} {'WNS':>8} {'TNS':>9} {'hold':>7} {'hold TNS':>9} {'unconstrained':>13} {'seconds':>8}")
    for (mode, corner), report in reports.items():
        wns, tns, whs, ths, open_ends = report["overall"]
        seconds = sum(report["times"].values())
        text.append(f"{mode:6} {corner:6} {wns:>8} {tns:>9} {whs:>7} {ths:>9} {open_ends:>13} {seconds:>8}")
    for mode in MODES:
        text.append("")
        text.append(f"{mode}: budget from the slice constraints of the mode; alone is the slice with its budgets;"
                    " flat is the worst instance and bit; margin is the flat setup slack less the slice's own at that bit")
        text.append(f"{'port':14} {'dir':6} {'max':>5} {'min':>4} {'alone SS':>9} {'flat SS':>9} {'instance':9} {'margin':>7}"
                    f" {'alone FF':>9} {'hold SS':>8} {'hold FF':>8} {'instance':9} {'bit':14}")
        ports = reports[mode, "SS"]["ports"]
        for name, port in ports.items():
            fast = reports[mode, "FF"]["ports"][name]
            text.append(f"{name:14} {port['direction']:6} {port['budget_max']:>5} {port['budget_min']:>4}"
                        f" {port['alone_setup']:>9} {port['setup'][0]:>9} {port['setup'][1]:9} {port['margin']:>7}"
                        f" {fast['alone_hold']:>9} {port['hold'][0]:>8} {fast['hold'][0]:>8} {fast['hold'][1]:9} {fast['hold'][2]:14}")
            rows.append([mode, name, port["direction"], port["bits"], port["budget_max"], port["budget_min"],
                         port["alone_setup"], *port["setup"], port["margin"], port["alone_hold"], *port["hold"],
                         fast["alone_hold"], *fast["hold"]])
        untimed = sorted(set(sum((reports[mode, corner]["untimed"] for corner in CORNERS), [])))
        text.append(f"no port timing in {mode}: " + ", ".join(untimed))
    text.append("")
    text.append("clock arrival at the slice port registers and at the spine registers they talk to:")
    text.append("mean (min to max); inside is the slice port registers' mean less the arrival at the slice's clk pin")
    for (mode, corner), report in reports.items():
        for clock, (count, low, high, mean) in report["alone"].items():
            text.append(f"{mode:6} {corner:3} {'alone':9} {clock:9} slice {count:>5} {mean:>7} ({low} to {high})")
        for instance, clock, count, low, high, mean, spine_count, spine_low, spine_high, spine_mean in report["clocks"]:
            inside = float(mean) - float(report["clock_pins"][instance]) if mean != "-" else None
            text.append(f"{mode:6} {corner:3} {instance:9} {clock:9} slice {count:>5} {mean:>7} ({low} to {high})"
                        f"  spine {spine_count:>5} {spine_mean:>7} ({spine_low} to {spine_high})"
                        + (f"  inside {inside:.1f}" if inside is not None and clock in ("clk", "scan_clk") else ""))
    summary.write_text("\n".join(text) + "\n")
    with open(folder / "summary.csv", "w", newline="") as channel:
        table = csv.writer(channel)
        table.writerow(["mode", "port", "direction", "bits", "budget_max", "budget_min", "alone_setup_SS",
                        "setup_SS", "setup_SS_instance", "setup_SS_bit", "margin_SS", "alone_hold_SS", "hold_SS",
                        "hold_SS_instance", "hold_SS_bit", "alone_hold_FF", "hold_FF", "hold_FF_instance", "hold_FF_bit"])
        table.writerows(rows)
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())

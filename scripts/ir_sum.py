#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, against the sum of the two levels' shares."""

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+)")


class Missing(Exception):
    pass


def share(limits):
    try:
        return float(tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{limits}: no [limits] ir_drop_pct ({error})")


def worst_drops(folder):
    """Each rail's worst drop in the run's ir check: {net: (percent, millivolts, instance)}."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir section (not run: {', '.join(report.get('not_run', [])) or 'nothing listed'})")
    # a run on an older layout says nothing of the current one
    for name, digest in report.get("inputs", {}).items():
        if Path(name).exists() and hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest:
            raise Missing(f"{path} was made from another {name} than the current one")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = ITEM.match(item.get("text", ""))
        if not found:
            raise Missing(f"{path}: cannot read {item.get('name')}: {item.get('text', '')[:120]}")
        drops[item["name"][len("drop/"):]] = (float(found.group(1)), float(found.group(2)), found.group(3))
    if not drops:
        raise Missing(f"{path}: the ir check gives no drop ({check.get('status')}: "
                      f"{'; '.join(item.get('text', '') for item in check.get('items', []))[:200]})")
    return drops


def drop_at_blocks(folder, net, worst, pattern, voltages=None):
    """The top's worst drop at the blocks' supply pins, from the solver's voltage file, or None.

    With voltages, the file comes from that folder (make ir-spread), and must be there."""
    path = Path(voltages) / f"{net}.voltage.csv" if voltages else Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.exists():
        if voltages:
            raise Missing(f"{path} does not exist")
        return None
    percent, millivolts, _ = worst
    # The item gives the drop in mV to one decimal, so the supply that it implies is off by up
    # to a few mV; supplies come in steps of 10 mV (0.63, 0.7 and 0.77 V).
    supply = round(millivolts / percent * 100 / 1e3, 2) if percent > 0 else None
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream)
                if fnmatch.fnmatch(row.get("Instance", "").replace("\\", ""), pattern)]
    if not rows or supply is None:
        return None
    volts = [float(row["Voltage"]) for row in rows]
    nominal = supply if sum(volts) / len(volts) > supply / 2 else 0.0
    return max(100 * abs(value - nominal) / supply for value in volts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice-limits", default="signoff/src_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/jujube_src.limits.toml")
    parser.add_argument("--slice-instances", default="u_slice*")
    parser.add_argument("--top-voltages", help="a folder with the top's NET.voltage.csv from make ir-spread, read "
                        "for the drop at the slices' pins in place of the top run's own")
    arguments = parser.parse_args()

    # every missing input is named, not only the first
    missing = []
    read = {}
    for key, reader, argument in (("bar_slice", share, arguments.slice_limits), ("bar_top", share, arguments.top_limits),
                                  ("slice", worst_drops, arguments.slice), ("top", worst_drops, arguments.top)):
        try:
            read[key] = reader(argument)
        except Missing as error:
            missing.append(str(error))
    if missing:
        for error in missing:
            print(f"ir_sum FAIL: {error}")
        return 1
    bar = read["bar_slice"] + read["bar_top"]
    slice_drops, top_drops = read["slice"], read["top"]

    failures = 0
    for net in sorted(set(slice_drops) | set(top_drops)):
        if net not in slice_drops or net not in top_drops:
            print(f"FAIL {net}: only the {'slice' if net in slice_drops else 'top'} run gives a drop")
            failures += 1
            continue
        inside = slice_drops[net][0]
        try:
            at_pins = drop_at_blocks(arguments.top, net, top_drops[net], arguments.slice_instances,
                                     arguments.top_voltages)
        except Missing as error:
            print(f"FAIL {net}: {error}")
            failures += 1
            continue
        if at_pins is None:
            outside, where = top_drops[net][0], f"the top's worst drop, at {top_drops[net][2]}, since its run gives no voltage at the slices' pins"
        else:
            outside, where = at_pins, "the top's drop at the slices' supply pins" + (
                f", from {arguments.top_voltages}" if arguments.top_voltages else "")
        total = inside + outside
        verdict = "PASS" if total <= bar else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {net}: {inside:.3f}% in the slice (at {slice_drops[net][2]}) + {outside:.3f}% "
              f"({where}) = {total:.3f}%, at most {bar:g}%")
    if failures:
        print(f"ir_sum FAIL: {failures} of {len(set(slice_drops) | set(top_drops))} rails")
        return 1
    print("ir_sum PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

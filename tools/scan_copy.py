#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check with its scan path cut off."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as copy:
        copy.write(text)


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start; escaped names may hold parentheses."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError(f"no closing parenthesis after offset {start}")


def modules_with_input(boxes_text, pin):
    """Box modules of the reference that have an input of this name."""
    found = []
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", boxes_text, re.S):
        if re.search(r"^\s*input\b[^;]*?\b" + re.escape(pin) + r"\s*;", match.group(2), re.M):
            found.append(match.group(1))
    return found


def cut_pins(text, modules, pin):
    """Leave the pin open on every instance of the modules; returns the text and the count."""
    count = 0
    pieces = []
    position = 0
    header = re.compile(r"^[ \t]*(" + "|".join(map(re.escape, modules)) + r")\s+(\\\S+|[\w$]+)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    for match in header.finditer(text):
        if match.start() < position:
            continue
        end = closing_paren(text, match.end() - 1)
        body = text[match.end():end]
        edited = []
        body_position = 0
        for pin_match in connection.finditer(body):
            if pin_match.start() < body_position:
                continue
            pin_end = closing_paren(body, pin_match.end() - 1)
            edited.append(body[body_position:pin_match.start()])
            edited.append(f".{pin}()")
            body_position = pin_end + 1
            count += 1
        edited.append(body[body_position:])
        pieces.append(text[position:match.end()])
        pieces.append("".join(edited))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count


def drop_outputs(text, top, ports, path):
    """Take outputs off the top's port list; their nets stay as plain wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{path}: no module {top}")
    listed = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        sys.exit(f"{path}: {top} has no port {', '.join(missing)}")
    kept = [port for port in listed if port not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(
            r"^([ \t]*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        replacement = "" if wire.search(text) else r"\1wire\2" + port + ";"
        text, count = declaration.subn(replacement, text)
        if count != 1:
            sys.exit(f"{path}: {count} output declarations of {port}, not one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--boxes", help="box file of the reference; its modules' --cut-input pins are left open")
    parser.add_argument("--cut-input", default="scan_in")
    parser.add_argument("--top")
    parser.add_argument("--drop-output", action="append", default=[])
    args = parser.parse_args()

    text = read_text(args.source)
    report = []
    if args.drop_output:
        if not args.top:
            sys.exit("--drop-output needs --top")
        text = drop_outputs(text, args.top, args.drop_output, args.source)
        report.append(f"outputs dropped: {' '.join(args.drop_output)}")
    if args.boxes:
        modules = modules_with_input(read_text(args.boxes), args.cut_input)
        if modules:
            text, count = cut_pins(text, modules, args.cut_input)
            report.append(f"{args.cut_input} left open on {count} instances of {' '.join(modules)}")
    write_text(args.copy, text)
    print(f"{args.copy}: {'; '.join(report) or 'as it was'}")


if __name__ == "__main__":
    main()

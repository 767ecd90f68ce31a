#!/usr/bin/env python3
"""Scan chain lengths and inversion parity, traced backwards through a routed netlist."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator=","):
    """Split on separators outside parentheses and braces; escaped names end at a blank."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if CONSTANT.match(expression):
            return [expression]
        name = name_of(expression)
        if "[" not in name and name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if expression.startswith("\\"):
            return [name]
        return [re.sub(r"\s+", "", name)]


def parse(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or FILL.match(statement):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, msb, lsb, names = declared.groups()
                for name in split_top(names):
                    name = name_of(name)
                    if msb is not None:
                        module.width[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.direction[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for bit_left, bit_right in zip(module.bits(left), module.bits(right)):
                    module.assigns[bit_left] = bit_right
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            cell, instance, pins = found.groups()
            connections = {}
            for pin in split_top(pins):
                pin_match = re.match(r"^\.(\S+?)\s*\((.*)\)$", pin, re.S)
                if not pin_match:
                    raise NetlistError(f"{path}: cannot read pin {pin[:60]} of {instance}")
                connections[pin_match.group(1)] = pin_match.group(2).strip()
            module.instances[name_of(instance)] = (cell, connections)
        modules[module.name] = module
    return modules


def port_directions(paths):
    """Output pins of the cell and macro models, by module name."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declared in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?([^;)]*)", match.group(2)):
                for name in declared.group(1).split(","):
                    words = name.split()
                    if not words or words[0] in ("input", "output", "inout"):
                        break
                    pins.add(words[0])
            outputs[match.group(1)] = pins
    return outputs


class Tracer:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        for instance, (cell, connections) in module.instances.items():
            if cell in blocks:
                cell_outputs = {port for port, kind in blocks[cell].module.direction.items() if kind == "output"}
                widths = blocks[cell].module.width
            elif cell in outputs:
                cell_outputs, widths = outputs[cell], {}
            else:
                raise NetlistError(f"{module.name}: no model gives the pins of {cell} ({instance})")
            for pin, expression in connections.items():
                if pin not in cell_outputs:
                    continue
                bits = module.bits(expression)
                if pin in widths:
                    msb, lsb = widths[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    names = [pin]
                for net, pin_bit in zip(bits, names):
                    self.driver[net] = (instance, cell, pin_bit)
        self.chains = {}
        self.module_flops = sum(1 for cell, _ in module.instances.values() if cell.startswith("SDFH"))
        self.module_flops += sum(blocks[cell].module_flops for cell, _ in module.instances.values() if cell in blocks)

    def connection(self, instance, pin):
        cell, connections = self.module.instances[instance]
        if pin in connections:
            bits = self.module.bits(connections[pin])
            if len(bits) != 1:
                raise NetlistError(f"{instance}.{pin} is a bus")
            return bits[0]
        bus, index = re.match(r"^(\S+)\[(\d+)\]$", pin).groups()
        if bus not in connections:
            raise NetlistError(f"{instance}.{bus} is not connected")
        msb, lsb = self.blocks[cell].module.width[bus]
        bits = self.module.bits(connections[bus])
        position = msb - int(index) if msb >= lsb else int(index) - msb
        return bits[position]

    def trace(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain]: (flops, inversions, blocks, order)."""
        net = f"scan_out[{chain}]"
        flops, inversions, passed, seen = 0, 0, [], set()
        order, own = [], 0
        while True:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at {net}")
            seen.add(net)
            if net == f"scan_in[{chain}]":
                if own:
                    order.append(f"{own} flops")
                return flops, inversions, passed, ", ".join(reversed(order))
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if CONSTANT.match(net) or self.module.direction.get(net.split("[")[0]) == "input":
                raise NetlistError(f"chain {chain} starts at {'the constant ' if CONSTANT.match(net) else 'the port '}{net}")
            if net not in self.driver:
                raise NetlistError(f"chain {chain}: nothing drives {net}")
            instance, cell, pin = self.driver[net]
            if cell.startswith("SDFH"):
                flops += 1
                own += 1
                inversions += 1
                net = self.connection(instance, "SI")
            elif cell.startswith("INV"):
                inversions += 1
                net = self.connection(instance, "A")
            elif re.match(r"^(BUF|HB)", cell):
                net = self.connection(instance, "A")
            elif cell in self.blocks:
                index = int(re.match(r"^scan_out\[(\d+)\]$", pin).group(1))
                length, inverted, _, _ = self.blocks[cell].result(index)
                flops += length
                inversions += inverted
                passed.append((instance, index, length))
                if own:
                    order.append(f"{own} flops")
                order.append(f"{instance} chain {index} ({length})")
                own = 0
                net = self.connection(instance, f"scan_in[{index}]")
            else:
                raise NetlistError(f"chain {chain} passes {cell} {instance} at pin {pin}")

    def result(self, chain):
        if chain not in self.chains:
            self.chains[chain] = self.trace(chain)
        return self.chains[chain]


def stitch_lengths(log):
    """Each chain's own flops as the stitch stage printed them."""
    lengths = {}
    for line in Path(log).read_text().splitlines():
        found = re.match(r"scan chain (\d+): runs of ([\d, ]+) flops around \d+ blocks", line)
        if found:
            lengths[int(found.group(1))] = sum(int(run) for run in found.group(2).split(","))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stitch-log", action="append", required=True, metavar="MODULE=LOG",
                        help="the stitch stage's log of the top and of each block")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's +length and +invert arguments")
    arguments = parser.parse_args()
    Path(arguments.plusargs).unlink(missing_ok=True)

    try:
        outputs = port_directions(arguments.models)
        blocks = {}
        for entry in arguments.block:
            module_name, path = entry.split("=", 1)
            modules = parse(path)
            if module_name not in modules:
                raise NetlistError(f"{path} has no module {module_name}")
            blocks[module_name] = Tracer(modules[module_name], outputs, {})
        modules = parse(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        top = Tracer(modules[arguments.top], outputs, blocks)
        results = [top.result(chain) for chain in range(arguments.chains)]
        logged = {}
        for entry in arguments.stitch_log:
            module_name, path = entry.split("=", 1)
            logged[module_name] = stitch_lengths(path)
    except (NetlistError, OSError, KeyError, AttributeError, ValueError) as error:
        print(f"scan_chains FAIL: {error}")
        return 1

    # The testbench expects the stitch logs' lengths, so a netlist that lost or gained a
    # flop fails in simulation as well as here.
    failures = 0
    plusargs = []
    for chain, (length, inversions, passed, order) in enumerate(results):
        print(f"chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}"
              f" ({inversions} inversions){': ' + order if passed else ''}")
        own = length - sum(flops for _, _, flops in passed)
        parts = [(arguments.top, chain, own)]
        parts += [(top.module.instances[instance][0], index, flops) for instance, index, flops in passed]
        expected = 0
        for module_name, index, flops in parts:
            lengths = logged.get(module_name, {})
            if index not in lengths:
                print(f"FAIL chain {chain}: no stitch log gives chain {index} of {module_name}")
                failures += 1
                continue
            if lengths[index] != flops:
                print(f"FAIL chain {chain}: the stitch log of {module_name} gives its chain {index} "
                      f"{lengths[index]} flops, the netlist {flops}")
                failures += 1
            expected += lengths[index]
        plusargs += [f"+length{chain}={expected}", f"+invert{chain}={inversions % 2}"]
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")

    on_chains = sum(result[0] for result in results)
    if on_chains != top.module_flops:
        print(f"FAIL the chains hold {on_chains} of {top.module_flops} scan flops")
        failures += 1
    else:
        print(f"every one of the {on_chains} scan flops is on a chain")
    if failures:
        print(f"scan_chains FAIL: {failures} findings")
        return 1
    print("scan_chains PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

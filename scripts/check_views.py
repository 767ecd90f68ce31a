#!/usr/bin/env python3
"""The hand-off views of one level against the routed layout, the layout tool and the proved netlist."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
# Clock-to-output of a view against the layout tool's own arrival at the same corner alone.
# The routed levels' late times came within 1.3 ps and their early ones within 0.4 ps,
# where FF's times are about half of SS's.
ARRIVAL_TOLERANCE_PS = 2.0


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, ok, detail):
        key = f"views_{self.level}_{name}"
        print(f"{'pass' if ok else 'FAIL'}  {key}  {detail}")
        if not ok:
            self.failures += 1

    def close(self):
        if self.failures:
            print(f"VIEWS FAIL: {self.failures} items")
            return 1
        print("VIEWS PASS")
        return 0


# geometry, in database units

def slabs(rectangles):
    """The union of rectangles as {(y0, y1): [(x0, x1), ...]}, slab by slab."""
    heights = sorted({y for r in rectangles for y in (r[1], r[3])})
    result = {}
    for y0, y1 in zip(heights, heights[1:]):
        spans = sorted((r[0], r[2]) for r in rectangles if r[1] <= y0 and r[3] >= y1)
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        if not merged:
            continue
        # slabs with the same spans join, so that equal unions compare equal
        last = list(result)[-1] if result else None
        if last and last[1] == y0 and result[last] == merged:
            del result[last]
            result[(last[0], y1)] = merged
        else:
            result[(y0, y1)] = merged
    return result


def slab_area(union):
    return sum((y1 - y0) * (x1 - x0) for (y0, y1), spans in union.items() for x0, x1 in spans)


def polygon_rectangles(points):
    """A rectilinear outline as rectangles, between each pair of corner heights."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    edges = [(p[0], min(p[1], q[1]), max(p[1], q[1])) for p, q in zip(points, points[1:] + points[:1]) if p[0] == q[0]]
    heights = sorted({p[1] for p in points})
    rectangles = []
    for y0, y1 in zip(heights, heights[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        rectangles += [(a, y0, b, y1) for a, b in zip(crossings[::2], crossings[1::2])]
    return rectangles


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def outside_area(rectangle, outline):
    """Area of a rectangle that lies outside the outline."""
    inside = 0
    for r in outline:
        width = min(rectangle[2], r[2]) - max(rectangle[0], r[0])
        height = min(rectangle[3], r[3]) - max(rectangle[1], r[1])
        if width > 0 and height > 0:
            inside += width * height
    return (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1]) - inside


# readers

def read_tech(path):
    """Routing layers in their order from the technology LEF."""
    layers = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
            layers.append(name)
        elif words[:1] == ["END"]:
            name = None
    if not layers:
        raise Unreadable(f"{path}: no routing layers")
    return layers


def read_lef(path, units):
    """The one macro of an abstract: size, pins and obstructions, in database units."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None

    def dbu(value):
        return round(float(value) * units)

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS"):
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and len(words) == 5 and layer:
            box = tuple(dbu(value) for value in words[1:])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section in ("pin", "obs"):
                section = None
            layer = None
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
    if not macro["name"] or not macro["size"]:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path, routing_layers):
    """Units, outline, pins and the routing layers that carry wires, from a routed DEF."""
    layout = {"units": None, "outline": None, "pins": {}, "wire_layers": set()}
    section = None
    pin_text = []
    wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD|RECT|POLYGON)\s+(\w+)")
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["outline"] = list(zip(numbers[::2], numbers[1::2]))
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = "nets"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section == "pins":
                pin_text.append(line)
            elif "ROUTED" in line or "NEW" in line or "RECT" in line or "POLYGON" in line:
                for name in wire.findall(line):
                    if name in routing_layers:
                        layout["wire_layers"].add(name)
    if not layout["units"] or not layout["outline"]:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")

    for entry in re.split(r"(?m)^\s*- ", "".join(pin_text))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Unreadable(f"{path}: pin {name} has a port without a place")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        layout["pins"][name] = {"direction": direction and direction.group(1), "use": use and use.group(1),
                                "shapes": shapes}
    return layout


TABLE = re.compile(r"(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"")


def read_liberty(path):
    """Library name, nominal conditions and each output's clock-to-output at the tables' first point."""
    text = Path(path).read_text()
    name = re.search(r"^\s*library\s*\((\S+?)\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.eE]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.eE]+)", text)
    if not (name and voltage and temperature):
        raise Unreadable(f"{path}: no library name or nominal conditions")

    # The first point of each table must stand at no clock slew and the least load.
    templates = {}
    for template, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        firsts = [float(index.split(",")[0]) for index in re.findall(r"index_\d\(\"([^\"]+)\"\)", body)]
        templates[template] = (variables, firsts)

    arcs = {}
    pins = re.split(r"\n\s*pin\(\"", text)[1:]
    for block in pins:
        pin = block.split('"', 1)[0]
        if not re.search(r"direction\s*:\s*output", block.split("timing()", 1)[0]):
            continue
        for timing in block.split("timing()")[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            if not kind or not kind.group(1).endswith("_edge") or not related:
                continue
            side = "early" if "sdf_cond" in timing.split("cell_", 1)[0] else "late"
            for table, template, values in TABLE.findall(timing):
                variables, firsts = templates.get(template, ([], []))
                if "total_output_net_capacitance" not in variables or len(firsts) != len(variables):
                    raise Unreadable(f"{path}: {pin} {table} has a table over {variables}")
                for variable, first in zip(variables, firsts):
                    if variable == "input_net_transition" and first != 0:
                        raise Unreadable(f"{path}: {pin} {table} starts at a clock slew of {first}")
                first = float(values.split(",")[0])
                edge = "rise" if table == "cell_rise" else "fall"
                arcs.setdefault((pin, side, edge), []).append((related.group(1), first))
    if not arcs:
        raise Unreadable(f"{path}: no clock-to-output arc")
    return {"name": name.group(1), "voltage": float(voltage.group(1)), "temperature": float(temperature.group(1)),
            "arcs": arcs}


def read_arrivals(path):
    """Arrival at each output from the layout tool: {port: (max rise, max fall, min rise, min fall)}."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}: line not understood: {line}")
        arrivals[words[0]] = tuple(None if value == "-" else float(value) for value in words[1:])
    if not arrivals:
        raise Unreadable(f"{path}: no outputs")
    return arrivals


def read_load(path):
    """Pins and obstruction boxes that a layout tool kept of the abstract."""
    counts = {"pins": None, "obstructions": None, "layers": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("pins", "obstructions"):
            counts[words[0]] = int(words[1])
        elif len(words) == 3 and words[0] == "layer":
            counts["layers"][words[1]] = int(words[2])
        else:
            raise Unreadable(f"{path}: line not understood: {line}")
    if counts["pins"] is None or counts["obstructions"] is None:
        raise Unreadable(f"{path}: no pin or obstruction count")
    return counts


# checks

def check_abstract(verdicts, lef_path, def_path, tech_path, load_path):
    routing_layers = read_tech(tech_path)
    layout = read_def(def_path, set(routing_layers))
    macro = read_lef(lef_path, layout["units"])
    outline = polygon_rectangles(layout["outline"])
    xs = [x for x, _ in layout["outline"]]
    ys = [y for _, y in layout["outline"]]
    die = (min(xs), min(ys), max(xs), max(ys))
    to_um = 1.0 / layout["units"]

    # size and outline
    size = (die[2] - die[0], die[3] - die[1])
    verdicts.item("lef_size", macro["size"] == size and die[:2] == (0, 0),
                  f"LEF {macro['size'][0] * to_um:.3f} x {macro['size'][1] * to_um:.3f} um, "
                  f"DEF die {size[0] * to_um:.3f} x {size[1] * to_um:.3f} um from ({die[0]}, {die[1]})")
    notch = slab_area(slabs([die])) - slab_area(slabs(outline))
    overlap_rects = macro["obstructions"].get("OVERLAP", [])
    if notch:
        same = slabs(overlap_rects) == slabs(outline)
        verdicts.item("lef_outline", same,
                      f"OVERLAP of {len(overlap_rects)} rectangles {'is' if same else 'is not'} the DEF outline of "
                      f"{len(layout['outline'])} corners, {notch * to_um * to_um:.1f} um2 cut from the box")
    else:
        verdicts.item("lef_outline", not overlap_rects or slabs(overlap_rects) == slabs(outline),
                      "rectangular outline")

    # pins: names, layers and shapes
    lef_pins, def_pins = macro["pins"], layout["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdicts.item("lef_pin_names", not missing and not extra,
                  f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins; missing {missing[:5]}, extra {extra[:5]}")
    moved = []
    for name, pin in def_pins.items():
        if name not in lef_pins:
            continue
        lef_shapes = set(lef_pins[name]["shapes"])
        for layer, box in pin["shapes"]:
            if (layer, box) not in lef_shapes:
                found = [f"{l} {' '.join(f'{v * to_um:.3f}' for v in b)}" for l, b in lef_pins[name]["shapes"][:2]]
                moved.append(f"{name}: DEF {layer} {' '.join(f'{v * to_um:.3f}' for v in box)}, LEF {'; '.join(found)}")
        if (pin["direction"], pin["use"]) != (lef_pins[name]["direction"], lef_pins[name]["use"]):
            moved.append(f"{name}: DEF {pin['direction']} {pin['use']}, LEF {lef_pins[name]['direction']} {lef_pins[name]['use']}")
    layer_counts = {}
    for pin in def_pins.values():
        for layer, _ in pin["shapes"]:
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
    verdicts.item("lef_pin_shapes", not moved,
                  f"{len(moved)} pins differ {moved[:3]}; DEF pin shapes by layer "
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items())))

    # Each signal pin, and the way from it to the edge that it faces, must be free of
    # obstructions on its own layer.
    blocked = []
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            access = access_path(box, outline, layout["units"])
            if access is None:
                blocked.append(f"{name}: at no edge")
                continue
            hits = [b for b in macro["obstructions"].get(layer, []) if overlap(b, access)]
            if hits:
                blocked.append(f"{name}: {layer} obstruction {' '.join(f'{v * to_um:.3f}' for v in hits[0])}")
    verdicts.item("lef_pin_access", not blocked,
                  f"{len(blocked)} signal pins with an obstruction between them and their edge {blocked[:3]}")

    # layers: every routing layer with wires is obstructed or holds the supply pins, and
    # nothing is obstructed outside the outline
    supply_layers = {layer for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    obstructed = {layer for layer in macro["obstructions"] if layer != "OVERLAP"}
    open_layers = sorted(layout["wire_layers"] - obstructed - supply_layers, key=routing_layers.index)
    verdicts.item("lef_layers", not open_layers,
                  f"DEF wires on {' '.join(sorted(layout['wire_layers'], key=routing_layers.index))}; LEF obstructs "
                  f"{' '.join(layer for layer in routing_layers if layer in obstructed)}, supply pins on "
                  f"{' '.join(sorted(supply_layers))}; open: {open_layers}")
    outside = [(layer, box) for layer, boxes in macro["obstructions"].items() for box in boxes if outside_area(box, outline) > 0]
    verdicts.item("lef_notch_free", not outside,
                  f"{len(outside)} obstructions reach outside the outline {[(l, [v * to_um for v in b]) for l, b in outside[:2]]}")

    # what OpenROAD keeps of the abstract beside the kit's technology LEF
    loaded = read_load(load_path)
    written = {layer: len(boxes) for layer, boxes in macro["obstructions"].items() if layer != "OVERLAP"}
    ok = loaded["pins"] == len(lef_pins) and loaded["layers"] == written
    verdicts.item("lef_loads", ok,
                  f"read back with {loaded['pins']} of {len(lef_pins)} pins and {loaded['obstructions']} of "
                  f"{sum(written.values())} obstruction boxes on layers other than OVERLAP")


def access_path(box, outline, units):
    """The pin with the strip between it and the outline edge that it touches or faces, within 1 um."""
    reach = units
    edges = []
    for x0, y0, x1, y1 in outline:
        edges += [("y", y0, x0, x1), ("y", y1, x0, x1), ("x", x0, y0, y1), ("x", x1, y0, y1)]
    best = None
    for axis, at, low, high in edges:
        if axis == "y" and low <= box[0] and box[2] <= high:
            for gap, path in ((at - box[3], (box[0], box[1], box[2], at)), (box[1] - at, (box[0], at, box[2], box[3]))):
                if 0 <= gap <= reach and bounds_outline(at, "y", outline, box) and (best is None or gap < best[0]):
                    best = (gap, path)
        if axis == "x" and low <= box[1] and box[3] <= high:
            for gap, path in ((at - box[2], (box[0], box[1], at, box[3])), (box[0] - at, (at, box[1], box[2], box[3]))):
                if 0 <= gap <= reach and bounds_outline(at, "x", outline, box) and (best is None or gap < best[0]):
                    best = (gap, path)
    return None if best is None else best[1]


def bounds_outline(at, axis, outline, box):
    """True where the edge at this height or abscissa bounds the outline next to the pin."""
    if axis == "y":
        probe_above = ((box[0] + box[2]) / 2, at + 0.5)
        probe_below = ((box[0] + box[2]) / 2, at - 0.5)
    else:
        probe_above = (at + 0.5, (box[1] + box[3]) / 2)
        probe_below = (at - 0.5, (box[1] + box[3]) / 2)
    inside = [any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in outline) for x, y in (probe_above, probe_below)]
    return inside[0] != inside[1]


def nominal_conditions(path):
    text = Path(path).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.eE]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.eE]+)", text)
    if not (voltage and temperature):
        raise Unreadable(f"{path}: no nominal conditions")
    return float(voltage.group(1)), float(temperature.group(1))


def check_liberty(verdicts, level, libs, arrivals, kit_libs):
    views = {corner: read_liberty(libs[corner]) for corner in CORNERS}

    # each file names its own corner, with the nominal conditions of the kit's cells there
    for corner, view in views.items():
        voltage, temperature = nominal_conditions(kit_libs[corner])
        ok = view["name"] == f"{level}_{corner}" and abs(view["voltage"] - voltage) < 1e-6 \
            and abs(view["temperature"] - temperature) < 1e-6
        verdicts.item(f"lib_{corner}_conditions", ok,
                      f"{Path(libs[corner]).name}: library {view['name']}, {view['voltage']} V, {view['temperature']} C "
                      f"(the kit's cells at {corner}: {voltage} V, {temperature} C)")

    # the corners in order: FF before TT before SS on every arc
    keys = set(views["SS"]["arcs"])
    if any(set(view["arcs"]) != keys for view in views.values()):
        verdicts.item("lib_arcs", False, "the corners' views have different arcs")
        return
    disordered = []
    ratios = []
    for key in sorted(keys):
        firsts = {corner: [time for _, time in views[corner]["arcs"][key]] for corner in CORNERS}
        for ff, tt, ss in zip(firsts["FF"], firsts["TT"], firsts["SS"]):
            ratios.append(ff / ss if ss else 0)
            if not ff < tt < ss:
                disordered.append(f"{key[0]} {key[1]} {key[2]}: FF {ff}, TT {tt}, SS {ss}")
    verdicts.item("lib_corner_order", not disordered,
                  f"{len(ratios)} clock-to-output arcs, FF/SS {min(ratios):.2f} to {max(ratios):.2f}; "
                  f"{len(disordered)} not FF < TT < SS {disordered[:3]}")

    # each view against the layout tool at its corner alone
    for corner in CORNERS:
        measured = read_arrivals(arrivals[corner])
        worst = {"late": (0.0, None), "early": (0.0, None)}
        compared = 0
        absent = []
        for (pin, side, edge), values in views[corner]["arcs"].items():
            times = [time for _, time in values]
            model = max(times) if side == "late" else min(times)
            column = {"late": 0, "early": 2}[side] + (0 if edge == "rise" else 1)
            tool = measured.get(pin, (None,) * 4)[column]
            if tool is None:
                absent.append(pin)
                continue
            compared += 1
            if abs(model - tool) >= abs(worst[side][0]):
                worst[side] = (model - tool, f"{pin} {edge} view {model:.2f} tool {tool:.2f}")
        largest = max(abs(difference) for difference, _ in worst.values())
        ok = compared > 0 and not absent and largest <= ARRIVAL_TOLERANCE_PS
        verdicts.item(f"lib_{corner}_vs_tool", ok,
                      f"{compared} arcs against the tool at {corner} alone, at most {ARRIVAL_TOLERANCE_PS} ps apart; "
                      + "; ".join(f"worst {side} {abs(difference):.2f} ps ({where})" for side, (difference, where) in worst.items())
                      + f"; {len(absent)} without a tool time {absent[:3]}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_netlist(verdicts, level, netlist, proved):
    handed, checked = sha256(netlist), sha256(proved)
    module = re.search(rb"^module\s+(\S+?)\s*\(", Path(netlist).read_bytes(), re.M)
    verdicts.item("netlist_proved", handed == checked and module and module.group(1).decode() == level,
                  f"{netlist} sha256 {handed[:12]}, {proved} (the netlist that make equiv proves) {checked[:12]}; "
                  f"module {module.group(1).decode() if module else None}")


def view_file(views, case, name):
    """A view from the views folder, or from a case folder that holds a broken copy of it."""
    if case and (Path(case) / name).exists():
        return str(Path(case) / name)
    return str(Path(views) / name)


def run_views(arguments):
    level = arguments.level
    verdicts = Verdicts(level)
    views, case = arguments.views, arguments.case
    if case:
        print(f"note  views_{level}_case  broken copies from {case}: "
              f"{' '.join(sorted(p.name for p in Path(case).iterdir())) if Path(case).is_dir() else 'no such folder'}")
        if not Path(case).is_dir():
            verdicts.item("case", False, f"{case} is no folder")
            return verdicts.close()
    try:
        check_abstract(verdicts, view_file(views, case, f"{level}.lef"), arguments.routed_def, arguments.tech,
                       arguments.lef_load)
    except (OSError, Unreadable) as error:
        verdicts.item("lef", False, f"not checked: {error}")
    try:
        libs = {corner: view_file(views, case, f"{level}_{corner}.lib") for corner in CORNERS}
        measured = {corner: str(Path(arguments.arrivals) / f"{level}_{corner}.txt") for corner in CORNERS}
        kit_libs = dict(entry.split("=", 1) for entry in arguments.kit_lib)
        check_liberty(verdicts, level, libs, measured, kit_libs)
    except (OSError, Unreadable) as error:
        verdicts.item("lib", False, f"not checked: {error}")
    try:
        check_netlist(verdicts, level, view_file(views, case, f"{level}.v"), arguments.proved)
    except OSError as error:
        verdicts.item("netlist", False, f"not checked: {error}")
    return verdicts.close()


# Hand-off constraints: each corner's file gives the same worst slack as the source
# constraints at that corner, where both count the port budgets from the same register, so
# the figures must agree to their last digit; and it reads without an unmatched object.
SDC_TOLERANCE_PS = 0.001


def read_timing(path):
    figures = {}
    unmatched = []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words:
            continue
        if words[0] == "unmatched_line":
            unmatched.append(words[1])
        elif words[0] in ("setup", "hold", "setup_tns", "hold_tns", "unmatched"):
            figures[words[0]] = float(words[1])
    if set(figures) != {"setup", "hold", "setup_tns", "hold_tns", "unmatched"}:
        raise Unreadable(f"{path}: figures missing, found {sorted(figures)}")
    return figures, unmatched


def run_sdc(arguments):
    verdicts = Verdicts(arguments.level)
    folder = Path(arguments.reports)
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{arguments.level}_{mode}_{corner}"
            try:
                source, source_unmatched = read_timing(folder / f"{name}_source.txt")
                handoff, handoff_unmatched = read_timing(folder / f"{name}_handoff.txt")
            except (OSError, Unreadable) as error:
                verdicts.item(f"sdc_{mode}_{corner}", False, f"not checked: {error}")
                continue
            deltas = {figure: handoff[figure] - source[figure] for figure in ("setup", "hold")}
            detail = (f"setup {handoff['setup']:.3f} against {source['setup']:.3f}, hold {handoff['hold']:.3f} "
                      f"against {source['hold']:.3f} ps (hand-off against source")
            ok = all(abs(delta) <= SDC_TOLERANCE_PS for delta in deltas.values())
            verdicts.item(f"sdc_{mode}_{corner}_slack", ok, f"{detail}, at most {SDC_TOLERANCE_PS} ps apart)")
            verdicts.item(f"sdc_{mode}_{corner}_objects", not handoff_unmatched and not source_unmatched,
                          f"{len(handoff_unmatched)} unmatched in the hand-off file, {len(source_unmatched)} in the source "
                          f"{(handoff_unmatched + source_unmatched)[:2]}")
    return verdicts.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="abstract, timing views and netlist of one level")
    views.add_argument("--level", required=True)
    views.add_argument("--views", required=True, help="folder of the level's views")
    views.add_argument("--routed-def", required=True)
    views.add_argument("--tech", required=True, help="technology LEF")
    views.add_argument("--lef-load", required=True, help="what OpenROAD kept of the abstract (scripts/lef_load.tcl)")
    views.add_argument("--arrivals", required=True, help="folder of the layout tool's clock-to-output times")
    views.add_argument("--proved", required=True, help="the netlist that the equivalence check proves")
    views.add_argument("--kit-lib", action="append", required=True, metavar="CORNER=LIB",
                       help="one of the kit's cell libraries at each corner, for its nominal conditions")
    views.add_argument("--case", help="folder of broken copies that stand in for views of the same name")
    sdc = commands.add_parser("sdc", help="hand-off constraints against the source constraints")
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--reports", required=True)
    sdc.add_argument("--modes", nargs="+", default=["func", "shift"])
    sdc.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()
    return run_views(arguments) if arguments.command == "views" else run_sdc(arguments)


if __name__ == "__main__":
    sys.exit(main())

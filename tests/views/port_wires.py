#!/usr/bin/env python3
"""Clearance of a reference layout's pin-net wires on Metal1 in a new layout.

A layout that keeps its predecessor's abstract takes the wires of its pins' nets from the
predecessor's routed DEF (flow/port_nets.tcl). Those wires are held as fixed shapes while the rest
is routed, so the router does not judge them against the new layout's cells: a Metal1 segment of
the predecessor's wiring may now lie on or beside a cell that stands there only in the new
layout. This check draws every Metal1 shape of the reference's pin-net wiring (segments with
their width and end extensions, the Metal1 plates of vias, patches) and measures it against the
Metal1 pin and obstruction shapes of every cell of the new layout, except the pin that the net
itself joins in the new layout. A gap under the layer's spacing, or an overlap, is a conflict.

Usage: port_wires.py REFERENCE.def LAYOUT.def LEF... [--report FILE]
Exit 0 with PASS when no shape conflicts, 1 with FAIL when one does, 2 when an input can't be read.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

LAYER = "Metal1"
BUCKET = 10000  # database units (10 um)


def fail_input(message):
    print(f"FAIL port_wires: {message}")
    sys.exit(2)


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def parse_lef(paths):
    """Vias {name: [(layer, rect)]}, macros {name: (w, h, {pin: [rect]}, [obs rect])} in microns,
    Metal1 shapes only for macros, the layer's width and spacing from the technology LEF."""
    vias, macros = {}, {}
    width = spacing = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail_input(f"{path}: {error}")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name, shapes, layer = words[1], [], None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    tokens = lines[index].replace(";", " ").split()
                    if tokens and tokens[0] == "LAYER":
                        layer = tokens[1]
                    elif tokens and tokens[0] == "RECT":
                        shapes.append((layer, tuple(float(v) for v in tokens[1:5])))
                    index += 1
                vias[name] = shapes
            elif len(words) >= 2 and words[0] == "LAYER" and words[1] == LAYER and width is None:
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", LAYER]:
                    tokens = lines[index].replace(";", " ").split()
                    if tokens[:1] == ["WIDTH"] and len(tokens) == 2:
                        width = float(tokens[1])
                    elif tokens[:2] == ["WIDTH", "0.00"] and spacing is None:
                        spacing = float(tokens[2])
                    elif tokens[:1] == ["SPACING"] and len(tokens) == 2 and spacing is None:
                        spacing = float(tokens[1])
                    index += 1
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                size, pins, obs = None, defaultdict(list), []
                pin, in_obs, layer = None, False, None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    tokens = lines[index].replace(";", " ").split()
                    if tokens[:1] == ["SIZE"]:
                        size = (float(tokens[1]), float(tokens[3]))
                    elif tokens[:1] == ["PIN"]:
                        pin, in_obs = tokens[1], False
                    elif tokens[:1] == ["OBS"]:
                        pin, in_obs = None, True
                    elif tokens[:1] == ["LAYER"]:
                        layer = tokens[1]
                    elif tokens[:1] == ["RECT"] and layer == LAYER:
                        rect = tuple(float(v) for v in tokens[1:5])
                        (obs if in_obs else pins[pin]).append(rect)
                    elif tokens[:1] == ["POLYGON"] and layer == LAYER:
                        fail_input(f"{path}: {name} has a Metal1 polygon, which this check does not read")
                    index += 1
                if size is None:
                    fail_input(f"{path}: macro {name} has no SIZE")
                macros[name] = (size[0], size[1], dict(pins), obs)
            index += 1
    if width is None or spacing is None:
        fail_input(f"no width or spacing of {LAYER} in the LEF files")
    return vias, macros, width, spacing


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def read_def(path):
    try:
        return open(path).read()
    except OSError as error:
        fail_input(f"{path}: {error}")


def def_section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail_input(f"{path}: no {name} section")
    return text[start:end]


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail_input(f"{path}: no UNITS")
    return int(match.group(1))


def def_components(text, path):
    components = {}
    for statement in def_section(text, "COMPONENTS", path).split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        elif statement.strip().startswith("-"):
            fail_input(f"{path}: unplaced or unread component: {statement.strip()[:80]}")
    return components


def def_rule_widths(text):
    widths = {}
    start = text.find("\nNONDEFAULTRULES ")
    if start < 0:
        return widths
    section = text[start:text.find("\nEND NONDEFAULTRULES")]
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
                widths[(match.group(1), layer)] = int(width)
    return widths


def def_pin_nets(text, path):
    """{net: (connections {(inst, pin)}, wiring text)} of the nets that join a pin"""
    nets = {}
    for statement in def_section(text, "NETS", path).split(";")[1:]:
        match = re.match(r"\s*- (\S+) (.*)$", statement, re.S)
        if not match or "( PIN " not in match.group(2):
            continue
        body = match.group(2)
        plus = body.find("+")
        head = body if plus < 0 else body[:plus]
        connections = {(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if inst != "PIN"}
        nets[match.group(1)] = (connections, body[plus:] if plus >= 0 else "")
    return nets


def wiring_shapes(name, wiring, vias, layer_width, rule_widths, units):
    """Metal1 rectangles (database units) of one net's routed wiring"""
    rule = re.search(r"NONDEFAULTRULE (\S+)", wiring)
    routed = wiring.find("+ ROUTED")
    if routed < 0:
        return []
    tokens = wiring[routed + 8:].split()
    for index, token in enumerate(tokens):
        if token.startswith("+"):
            tokens = tokens[:index]
            break
    shapes = []
    index, layer, taper, last = 0, None, False, None

    def width_of(layer_name, tapered):
        if rule and not tapered and (rule.group(1), layer_name) in rule_widths:
            return rule_widths[(rule.group(1), layer_name)]
        return round(layer_width * units) if layer_name == LAYER else None

    while index < len(tokens):
        token = tokens[index]
        if layer is None or token == "NEW":
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            taper = index < len(tokens) and tokens[index] == "TAPER"
            if taper:
                index += 1
            last = None
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None and layer == LAYER:
                width = width_of(layer, taper)
                half = width // 2
                e0 = half if last[2] is None else last[2]
                e1 = half if extension is None else extension
                (xa, ya, ea), (xb, yb, eb) = sorted([(last[0], last[1], e0), (x, y, e1)])
                if ya == yb and xa != xb:
                    shapes.append((xa - ea, ya - half, xb + eb, ya + half))
                elif xa == xb and ya != yb:
                    shapes.append((xa - half, ya - ea, xa + half, yb + eb))
                elif (xa, ya) != (xb, yb):
                    fail_input(f"net {name}: a diagonal segment")
            last = point
            index = close + 1
        elif token == "RECT":
            x0, y0, x1, y1 = (int(v) for v in tokens[index + 2:index + 6])
            if layer == LAYER:
                shapes.append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            index += 7
        elif token in ("MASK", "STYLE"):
            index += 2
        else:
            if token not in vias:
                fail_input(f"net {name}: via {token} is not in the LEF files")
            layers = [shape_layer for shape_layer, _ in vias[token]]
            for shape_layer, (a, b, c, d) in vias[token]:
                if shape_layer == LAYER:
                    shapes.append((last[0] + round(a * units), last[1] + round(b * units),
                                   last[0] + round(c * units), last[1] + round(d * units)))
            metals = [entry for entry in dict.fromkeys(layers) if not entry.startswith(("Via", "Cont", "TopVia"))]
            if layer not in metals or len(metals) != 2:
                fail_input(f"net {name}: via {token} does not join {layer}")
            layer = metals[1] if metals[0] == layer else metals[0]
            taper = False
            last = (last[0], last[1], None)
            index += 1
    return shapes


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

def place_rect(rect, w, h, x, y, orient, units):
    a, b, c, d = (round(v * units) for v in rect)
    wu, hu = round(w * units), round(h * units)
    if orient == "N":
        box = (a, b, c, d)
    elif orient == "S":
        box = (wu - c, hu - d, wu - a, hu - b)
    elif orient == "FN":
        box = (wu - c, b, wu - a, d)
    elif orient == "FS":
        box = (a, hu - d, c, hu - b)
    else:
        fail_input(f"orientation {orient} is not read")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def gap(r, s):
    dx = max(0, s[0] - r[2], r[0] - s[2])
    dy = max(0, s[1] - r[3], r[1] - s[3])
    return math.hypot(dx, dy)


def overlaps(r, s):
    return r[0] < s[2] and s[0] < r[2] and r[1] < s[3] and s[1] < r[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--report")
    args = parser.parse_args()

    vias, macros, layer_width, spacing = parse_lef(args.lef)
    reference = read_def(args.reference)
    layout = read_def(args.layout)
    units = def_units(reference, args.reference)
    if def_units(layout, args.layout) != units:
        fail_input("the two DEF files have different units")
    rule_widths = def_rule_widths(reference)
    nets = def_pin_nets(reference, args.reference)
    if not nets:
        fail_input(f"{args.reference}: no pin nets")
    components = def_components(layout, args.layout)
    layout_nets = def_pin_nets(layout, args.layout)
    missing = sorted(set(nets) - set(layout_nets))
    if missing:
        fail_input(f"{args.layout}: pin nets of the reference missing: {' '.join(missing[:5])}")

    buckets = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            fail_input(f"{args.layout}: master {master} of {name} is not in the LEF files")
        w, h = macros[master][:2]
        x1, y1 = x + round(w * units), y + round(h * units)
        for bx in range(x // BUCKET, x1 // BUCKET + 1):
            for by in range(y // BUCKET, y1 // BUCKET + 1):
                buckets[(bx, by)].append(name)

    limit = round(spacing * units)
    conflicts, shape_count = [], 0
    for net, (_, wiring) in sorted(nets.items()):
        connections = layout_nets[net][0]
        for shape in wiring_shapes(net, wiring, vias, layer_width, rule_widths, units):
            shape_count += 1
            near = set()
            for bx in range((shape[0] - limit) // BUCKET, (shape[2] + limit) // BUCKET + 1):
                for by in range((shape[1] - limit) // BUCKET, (shape[3] + limit) // BUCKET + 1):
                    near.update(buckets.get((bx, by), ()))
            for name in sorted(near):
                master, x, y, orient = components[name]
                w, h, pins, obs = macros[master]
                cell_shapes = [(pin, rect) for pin, rects in pins.items() for rect in rects]
                cell_shapes += [("OBS", rect) for rect in obs]
                for pin, rect in cell_shapes:
                    if (name, pin) in connections:
                        continue
                    placed = place_rect(rect, w, h, x, y, orient, units)
                    distance = gap(shape, placed)
                    if overlaps(shape, placed) or distance * 1.0 < limit:
                        kind = "short" if overlaps(shape, placed) or distance == 0 else "spacing"
                        conflicts.append((net, shape, name, master, pin, kind, distance / units))

    lines = [f"{net} {LAYER} ({s[0] / units:.3f} {s[1] / units:.3f}) ({s[2] / units:.3f} {s[3] / units:.3f})"
             f" {kind} {distance:.3f} um to {name} ({master}) {pin}"
             for net, s, name, master, pin, kind, distance in conflicts]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    nets_hit = len({entry[0] for entry in conflicts})
    summary = (f"{len(nets)} pin nets, {shape_count} {LAYER} shapes of the reference's wiring, "
               f"{len(components)} cells of the layout, spacing {spacing} um: "
               f"{len(conflicts)} conflicts on {nets_hit} nets")
    if conflicts:
        print(f"FAIL port_wires: {summary}")
        for line in lines[:20]:
            print(f"  {line}")
        sys.exit(1)
    print(f"PASS port_wires: {summary}")


if __name__ == "__main__":
    main()

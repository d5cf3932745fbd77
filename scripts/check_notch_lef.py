#!/usr/bin/env python3
"""Notched abstract check"""

import re
import sys
from pathlib import Path

TONE_UPDATES = re.compile(r"^tone_(valid|index|word)\[\d+\]$")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE"}


def fail(message):
    print(f"check_notch_lef: ERROR {message}")
    sys.exit(2)


def read_def(path):
    units = None
    outline = None
    pins = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
    if units is None or outline is None or not pins:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, outline, pins


def read_lef(path, units):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    stack = []
    layer = None

    def scaled(values):
        try:
            return [round(float(value) * units) for value in values]
        except ValueError:
            fail(f"{path}: unparsed coordinates {' '.join(values)}")

    def shape(words):
        values = words[1:]
        if values and values[0] == "MASK":
            values = values[2:]
        points = scaled(values)
        if words[0] == "RECT" and len(points) == 4:
            x0, y0, x1, y1 = points
            return ("rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if words[0] == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
            return ("polygon", list(zip(points[0::2], points[1::2])))
        fail(f"{path}: unparsed shape {' '.join(words)}")

    position = 0
    while position < len(tokens):
        word = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        context = stack[-1][0] if stack else None
        if word == "END":
            if not stack:
                if following != "LIBRARY":
                    fail(f"{path}: END {following} without an open section")
                position += 2
                continue
            section, name = stack.pop()
            if section in {"MACRO", "PIN", "UNITS"}:
                if following != name:
                    fail(f"{path}: END {following} closes {section} {name}")
                position += 2
            else:
                position += 1
            continue
        if word in {"MACRO", "PIN"}:
            stack.append((word, following))
            if word == "MACRO":
                if macro["name"]:
                    fail(f"{path}: more than one MACRO")
                macro["name"] = following
            else:
                macro["pins"].setdefault(following, [])
            position += 2
            continue
        if word in {"PORT", "OBS", "UNITS"}:
            stack.append((word, word))
            layer = None
            position += 1
            continue

        end = tokens.index(";", position) if ";" in tokens[position:] else fail(f"{path}: statement {word} without ;")
        words = tokens[position:end]
        position = end + 1
        if context in {"PORT", "OBS"}:
            if word == "LAYER":
                layer = words[1]
            elif word in {"RECT", "POLYGON"}:
                if layer is None:
                    fail(f"{path}: shape before LAYER: {' '.join(words)}")
                if context == "PORT":
                    macro["pins"][stack[-2][1]].append((layer, *shape(words)))
                else:
                    macro["obstructions"].setdefault(layer, []).append(shape(words))
            elif word not in {"WIDTH", "CLASS"}:
                fail(f"{path}: unparsed statement in {context}: {' '.join(words)}")
        elif context == "PIN" and (word in PIN_STATEMENTS or word.startswith("ANTENNA")):
            pass
        elif context == "MACRO" and word in MACRO_STATEMENTS:
            if word == "SIZE":
                macro["size"] = tuple(scaled([words[1], words[3]]))
            if word == "ORIGIN" and scaled(words[1:3]) != [0, 0]:
                fail(f"{path}: ORIGIN {words[1]} {words[2]} is not 0 0")
        elif context in {None, "UNITS"} and word in HEADER_STATEMENTS:
            pass
        else:
            fail(f"{path}: unparsed statement in {context or 'file'}: {' '.join(words)}")
    if stack:
        fail(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")
    if not macro["name"]:
        fail(f"{path}: no MACRO")
    return macro


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def covered(shapes, x, y):
    for kind, geometry in shapes:
        if kind == "rect":
            x0, y0, x1, y1 = geometry
            if x0 < x < x1 and y0 < y < y1:
                return True
        elif inside(geometry, x, y):
            return True
    return False


def cells(xs, ys):
    xs = sorted(set(xs))
    ys = sorted(set(ys))
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield (x0, y0, x1, y1)


def shape_box(kind, geometry):
    if kind == "rect":
        return geometry
    xs = [x for x, _ in geometry]
    ys = [y for _, y in geometry]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(box, region):
    x0, y0, x1, y1 = box
    return any(x0 < right and left < x1 and y0 < top and bottom < y1 for left, bottom, right, top in region)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_notch_lef.py BLOCK.lef BLOCK.def")
    lef_path, def_path = sys.argv[1:]
    units, outline, def_pins = read_def(def_path)
    macro = read_lef(lef_path, units)
    problems = []
    microns = lambda value: f"{value / units:g}"
    box_text = lambda box: " ".join(microns(value) for value in box)

    print(f"check_notch_lef: {lef_path}, macro {macro['name']}")
    print(f"check_notch_lef: database outline from {def_path}: "
          + " ".join(f"({microns(x)}, {microns(y)})" for x, y in outline))

    # Derive the notch and its inner edges from the database's outline
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    bounds = (min(xs), min(ys), max(xs), max(ys))
    notch = [cell for cell in cells(xs, ys)
             if not inside(outline, (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)]
    if not notch:
        fail("the database's outline is a rectangle, with no notch to check")
    print("check_notch_lef: notch " + ", ".join(box_text(cell) for cell in notch))
    edges = list(zip(outline, outline[1:] + outline[:1]))
    outer = lambda edge: (edge[0][0] == edge[1][0] and edge[0][0] in (bounds[0], bounds[2])) or \
        (edge[0][1] == edge[1][1] and edge[0][1] in (bounds[1], bounds[3]))
    inner_edges = [edge for edge in edges if not outer(edge)]
    print("check_notch_lef: notch inner edges "
          + ", ".join(f"({microns(a[0])}, {microns(a[1])})-({microns(b[0])}, {microns(b[1])})" for a, b in inner_edges))

    # Compare the size and the OVERLAP outline with the database
    size = macro["size"]
    print(f"check_notch_lef: SIZE {microns(size[0])} by {microns(size[1])}" if size else "check_notch_lef: no SIZE")
    if size != (bounds[2] - bounds[0], bounds[3] - bounds[1]):
        problems.append(f"SIZE differs from the outline's bounding box {box_text(bounds)}")
    overlap = macro["obstructions"].pop("OVERLAP", [])
    if not overlap:
        problems.append("no OVERLAP shapes, so the outline is the bounding box")
    else:
        for kind, geometry in overlap:
            corners = " ".join(f"({microns(x)}, {microns(y)})" for x, y in geometry) if kind == "polygon" \
                else box_text(geometry)
            print(f"check_notch_lef: OVERLAP {kind} {corners}")
        grid_xs = xs + [value for kind, geometry in overlap for value in shape_box(kind, geometry)[0::2]]
        grid_ys = ys + [value for kind, geometry in overlap for value in shape_box(kind, geometry)[1::2]]
        grid_xs += [x for kind, geometry in overlap if kind == "polygon" for x, _ in geometry]
        grid_ys += [y for kind, geometry in overlap if kind == "polygon" for _, y in geometry]
        differing = [cell for cell in cells(grid_xs, grid_ys)
                     if inside(outline, (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
                     != covered(overlap, (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)]
        if differing:
            problems.append("OVERLAP outline differs from the database's over "
                            + ", ".join(box_text(cell) for cell in differing[:4]))

    # Hold every obstruction and pin shape to the outline
    def place(label, kind, geometry):
        box = shape_box(kind, geometry)
        if overlaps(box, notch):
            problems.append(f"{label} {box_text(box)} lies inside the notch")
        elif box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
            problems.append(f"{label} {box_text(box)} lies outside the outline")

    if not macro["obstructions"]:
        problems.append("no obstructions")
    for layer, shapes in macro["obstructions"].items():
        print(f"check_notch_lef: OBS {layer}: " + "; ".join(box_text(shape_box(*shape)) for shape in shapes[:4])
              + (f" and {len(shapes) - 4} more" if len(shapes) > 4 else ""))
        for shape in shapes:
            place(f"OBS {layer}", *shape)

    # Sort the pins by the outline edge that each shape lies on
    def edge_of(box):
        x0, y0, x1, y1 = box
        for (ax, ay), (bx, by) in edges:
            if ax == bx and x0 <= ax <= x1 and min(ay, by) <= y0 and y1 <= max(ay, by) and ax in (x0, x1):
                return ((ax, ay), (bx, by))
            if ay == by and y0 <= ay <= y1 and min(ax, bx) <= x0 and x1 <= max(ax, bx) and ay in (y0, y1):
                return ((ax, ay), (bx, by))
        return None

    def edge_name(edge):
        if edge is None:
            return "off every edge"
        (ax, ay), (bx, by) = edge
        if edge in inner_edges:
            side = "notch west" if ax == bx else "notch south"
        elif ax == bx:
            side = "west" if ax == bounds[0] else "east"
        else:
            side = "south" if ay == bounds[1] else "north"
        return f"on the {side} edge ({microns(ax)}, {microns(ay)})-({microns(bx)}, {microns(by)})"

    counts = {}
    tone_pins = 0
    for name, shapes in sorted(macro["pins"].items()):
        if not shapes:
            problems.append(f"pin {name} has no shapes")
        for layer, kind, geometry in shapes:
            place(f"PIN {name} {layer}", kind, geometry)
        sides = {edge_name(edge_of(shape_box(kind, geometry))) for _, kind, geometry in shapes}
        for side in sides:
            counts[side] = counts.get(side, 0) + 1
        if TONE_UPDATES.match(name):
            tone_pins += 1
            stray = [edge_name(edge_of(shape_box(kind, geometry))) for _, kind, geometry in shapes
                     if edge_of(shape_box(kind, geometry)) not in inner_edges]
            if stray:
                problems.append(f"tone-update pin {name} is not on a notch inner edge ({stray[0]})")
    for side, count in sorted(counts.items()):
        print(f"check_notch_lef: pins {side}: {count}")

    # Match the pins with the database's ports
    lef_pins = set(macro["pins"])
    print(f"check_notch_lef: {len(lef_pins)} pins, {len(def_pins)} in the database, {tone_pins} tone-update pins")
    for name in sorted(def_pins - lef_pins)[:5]:
        problems.append(f"database port {name} has no pin")
    for name in sorted(lef_pins - def_pins)[:5]:
        problems.append(f"pin {name} is no port of the database")
    database_tone_pins = len([name for name in def_pins if TONE_UPDATES.match(name)])
    if tone_pins == 0 or tone_pins != database_tone_pins:
        problems.append(f"{tone_pins} tone-update pins, against {database_tone_pins} in the database")

    # Print a few problems of each kind
    kinds = {}
    for problem in problems:
        kinds.setdefault(re.sub(r"^(OBS|PIN) \S+ .* (lies \w+ the \w+)$", r"\1 \2", problem)
                         if problem.startswith(("OBS ", "PIN ")) else problem.split(" ")[0], []).append(problem)
    for kind, members in kinds.items():
        for problem in members[:3]:
            print(f"check_notch_lef: FAIL {problem}")
        if len(members) > 3:
            print(f"check_notch_lef: FAIL and {len(members) - 3} more like it ({kind})")
    print(f"check_notch_lef: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

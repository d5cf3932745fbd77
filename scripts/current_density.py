#!/usr/bin/env python3
"""Supply current density and IR-drop maps"""

# Run with python3 and matplotlib. The script starts `openroad -python` on this same file to read
# the supply shapes, because the odb module exists only inside OpenROAD.

import argparse
import csv
import math
import os
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SCALE = 1.25
FRACTION = 0.70

# Derating of the DC limits from 105 C to 125 C
# The process specification rates its limits for 11 years at 105 C and gives no derating,
# current exponent or activation energy. Black's equation at the same lifetime, with the
# customary n = 2 and 0.9 eV for aluminium lines (the strict end of the usual range), gives
# J(125 C) / J(105 C) = exp(-(Ea / (n k)) (1 / T105 - 1 / T125)) = 0.500.
CURRENT_EXPONENT = 2.0
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617333e-5
RATED_K = 273.15 + 105
JUNCTION_K = 273.15 + 125
DERATING = math.exp(-ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1 / RATED_K - 1 / JUNCTION_K))
BIN_UM = 4.0
VIA_BIN_UM = 20.0
SPAN_LIMIT_UM = 50.0
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def dump_shapes(odb_path, nets, out_path):
    """Write every supply shape of the nets, in database units (runs inside openroad -python)"""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    with open(out_path, "w") as out:
        out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        for name in nets:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"current_density: net {name} not in {odb_path}")

            # Special wires and via arrays
            via_number = 0
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.getDirection() == odb.dbSBox.OCTILINEAR:
                        sys.exit(f"current_density: octilinear wire on {name} is not handled")
                    if not box.isVia():
                        out.write(f"{name} wire - {box.getTechLayer().getName()} "
                                  f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        kind = "cut" if layer.getRoutingLevel() == 0 else "wire"
                        out.write(f"{name} {kind} {via_number} {layer.getName()} "
                                  f"{x + shape.xMin()} {y + shape.yMin()} {x + shape.xMax()} {y + shape.yMax()}\n")
                    via_number += 1

            # Supply pins of cells and macros
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not inst.isPlaced():
                    continue
                transform = inst.getTransform()
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        if geometry.isVia():
                            sys.exit(f"current_density: via in pin {iterm.getName()} is not handled")
                        layer = geometry.getTechLayer()
                        if layer is None or layer.getRoutingLevel() == 0:
                            continue
                        # Turn the corners, since dbTransform takes no Rect from Python
                        corners = [odb.Point(geometry.xMin(), geometry.yMin()),
                                   odb.Point(geometry.xMax(), geometry.yMax())]
                        for corner in corners:
                            transform.apply(corner)
                        xs = sorted(corner.x() for corner in corners)
                        ys = sorted(corner.y() for corner in corners)
                        out.write(f"{name} wire - {layer.getName()} {xs[0]} {ys[0]} {xs[1]} {ys[1]}\n")

            # Block pins
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > 0:
                            out.write(f"{name} wire - {box.getTechLayer().getName()} "
                                      f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")


def read_lef(path):
    """Return the DC limits (mA per um or per cut), the pitches and the cut between each pair of metals"""
    limits = {}
    pitches = {}
    order = []
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            continue
        if words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            order.append((layer, words[1]))
        elif words[0] == "PITCH":
            pitches[layer] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2])
    cuts = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if cut[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
            cuts[below[0], above[0]] = cut[0]
    return limits, pitches, cuts


class LayerIndex:
    """Supply rectangles of one net and layer, binned for point queries"""

    def __init__(self, rects):
        self.rects = rects
        self.bins = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
                for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                    self.bins[i, j].append(index)

    def span(self, x, y, along_x):
        """Width of the merged metal through (x, y), taken across the direction of the current"""
        # Grow the covered interval on the cut line until no rectangle touching it extends it. Stop
        # at SPAN_LIMIT_UM, because a rail's length would otherwise be searched bin by bin.
        line, position = (x, y) if along_x else (y, x)
        row = int(line // BIN_UM)
        low = high = position
        while high - low < SPAN_LIMIT_UM:
            new_low, new_high = low, high
            for j in range(int(low // BIN_UM), int(high // BIN_UM) + 1):
                for index in self.bins.get((row, j) if along_x else (j, row), ()):
                    x0, y0, x1, y1 = self.rects[index]
                    if not along_x:
                        x0, y0, x1, y1 = y0, x0, y1, x1
                    if x0 <= line <= x1 and y0 <= high and y1 >= low:
                        if y0 < new_low:
                            new_low = y0
                        if y1 > new_high:
                            new_high = y1
            if new_low == low and new_high == high:
                break
            low, high = new_low, new_high
        return min(high - low, SPAN_LIMIT_UM)


def read_shapes(path):
    """Return the wire index by (net, layer) and the via arrays by (net, cut layer)"""
    wires = defaultdict(list)
    cuts = defaultdict(list)
    with open(path) as stream:
        dbu = float(stream.readline().split()[1])
        for line in stream:
            net, kind, number, layer, *box = line.split()
            x0, y0, x1, y1 = (int(value) / dbu for value in box)
            if kind == "wire":
                wires[net, layer].append((x0, y0, x1, y1))
            else:
                cuts[net, layer, int(number)].append((x0, y0, x1, y1))
    arrays = defaultdict(list)
    for (net, layer, number), boxes in cuts.items():
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        arrays[net, layer].append((len(boxes), box))
    return {key: LayerIndex(rects) for key, rects in wires.items()}, arrays


def read_rows(path, header):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise ValueError(f"{path}: header is not {','.join(header)}")
        return [(number, row) for number, row in enumerate(reader, 2)]


def distance(point, box):
    """Chebyshev distance from a point to a box, zero inside"""
    x, y = point
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)


def judge_net(net, rows, wires, arrays, limits, pitches, cuts, problems):
    """Return the judged items of one net, each with its ratio to the allowed current"""
    items = []
    via_rows = defaultdict(list)
    for number, row in rows:
        where = f"{net}.current.csv line {number}"
        try:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = (float(value) for value in (x0, y0, x1, y1, current))
        except ValueError:
            problems.append(f"{where}: cannot read {','.join(row)}")
            continue
        current = abs(current) * SCALE

        # Wire segment: width across the current, the narrowest of three points
        if layer0 == layer1:
            if layer0 not in limits:
                problems.append(f"{where}: {layer0} has no DC current limit in the technology LEF")
                continue
            along_x = abs(x1 - x0) >= abs(y1 - y0)
            index = wires.get((net, layer0))
            widths = [index.span(x0 + t * (x1 - x0), y0 + t * (y1 - y0), along_x) if index else 0.0
                      for t in (0.25, 0.5, 0.75)]
            width = min(widths)
            if width <= 0:
                problems.append(f"{where}: no {layer0} shape of {net} under the segment")
                continue
            allowed = FRACTION * DERATING * limits[layer0] * 1e-3 * width
            items.append({"layer": layer0, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "segment": (x0, y0, x1, y1),
                          "current": current, "size": f"{width:.3f} um", "ratio": current / allowed})
            continue

        # Via row: gathered by array below
        cut = cuts.get((layer0, layer1)) or cuts.get((layer1, layer0))
        if cut is None:
            problems.append(f"{where}: no cut layer between {layer0} and {layer1}")
            continue
        if cut not in limits:
            problems.append(f"{where}: {cut} has no DC current limit in the technology LEF")
            continue
        via_rows[cut, layer0, layer1].append((where, (x0, y0), (x1, y1), current))

    # Give each via row to the nearest array within the solver's node merging distance (10 pitches,
    # at most 10 um), and judge the array's mean current per cut
    ambiguous = 0
    for (cut, layer0, layer1), entries in via_rows.items():
        reach = max(min(10.0, 10 * pitches.get(layer, 1.0)) for layer in (layer0, layer1))
        candidates = arrays.get((net, cut), [])
        bins = defaultdict(list)
        for index, (_, box) in enumerate(candidates):
            for i in range(int(box[0] // VIA_BIN_UM), int(box[2] // VIA_BIN_UM) + 1):
                for j in range(int(box[1] // VIA_BIN_UM), int(box[3] // VIA_BIN_UM) + 1):
                    bins[i, j].append(index)
        totals = defaultdict(float)
        for where, point0, point1, current in entries:
            middle = ((point0[0] + point1[0]) / 2, (point0[1] + point1[1]) / 2)
            near = set()
            for i in range(int((middle[0] - reach) // VIA_BIN_UM), int((middle[0] + reach) // VIA_BIN_UM) + 1):
                for j in range(int((middle[1] - reach) // VIA_BIN_UM), int((middle[1] + reach) // VIA_BIN_UM) + 1):
                    near.update(bins.get((i, j), ()))
            near = [index for index in near
                    if distance(point0, candidates[index][1]) <= reach and distance(point1, candidates[index][1]) <= reach]
            if not near:
                problems.append(f"{where}: no {cut} array of {net} near the via row")
                continue
            # A row about as near to two arrays is charged to both, to stay on the safe side
            score = {index: distance(point0, candidates[index][1]) + distance(point1, candidates[index][1])
                     for index in near}
            best = min(score.values())
            chosen = [index for index in near if score[index] < best + 1.0]
            ambiguous += len(chosen) > 1
            for index in chosen:
                totals[index] += current
        for index, current in totals.items():
            count, box = candidates[index]
            allowed = FRACTION * DERATING * limits[cut] * 1e-3 * count
            items.append({"layer": cut, "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "segment": None,
                          "current": current, "size": f"{count} cuts", "ratio": current / allowed})
    return items, ambiguous


def read_feeds(script_path):
    """Return the feed boxes (layer, x0, y0, x1, y1 in dbu) that sign-off's ir script gives the solver"""
    import re
    for line in open(script_path):
        if line.startswith("set ::so::sources "):
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            if not boxes:
                raise ValueError(f"{script_path}: cannot read the feed boxes")
            return [(layer, *map(int, box)) for layer, *box in boxes]
    raise ValueError(f"{script_path}: no feed boxes")


def feed_currents(rows, feeds, dbu):
    """Return the current into the grid at each feed box: the sum over segments that leave it"""
    totals = [0.0] * len(feeds)
    for number, row in rows:
        ends = [(row[0], float(row[1]) * dbu, float(row[2]) * dbu), (row[3], float(row[4]) * dbu, float(row[5]) * dbu)]
        for index, (layer, x0, y0, x1, y1) in enumerate(feeds):
            inside = [end[0] == layer and x0 <= end[1] <= x1 and y0 <= end[2] <= y1 for end in ends]
            if inside[0] != inside[1]:
                totals[index] += abs(float(row[6]))
    return totals


def read_supply(log_path):
    for line in open(log_path):
        if line.startswith("Supply voltage"):
            return float(line.split(":")[1].split()[0])
    raise ValueError(f"{log_path}: no supply voltage line")


def draw_current(path, title, items, sources):
    import matplotlib.pyplot as plt
    from matplotlib.collections import LineCollection
    from matplotlib.colors import LogNorm

    figure, axes = plt.subplots(figsize=(12, 8))
    norm = LogNorm(vmin=1e-4, vmax=1.0)
    colormap = plt.get_cmap("viridis").copy()
    colormap.set_over("red")
    ordered = sorted(items, key=lambda item: item["ratio"])
    segments = [item for item in ordered if item["segment"]]
    vias = [item for item in ordered if not item["segment"]]
    lines = LineCollection([((s[0], s[1]), (s[2], s[3])) for s in (item["segment"] for item in segments)],
                           array=[max(item["ratio"], 1e-6) for item in segments], cmap=colormap, norm=norm,
                           linewidths=0.6)
    axes.add_collection(lines)
    axes.scatter([item["x"] for item in vias], [item["y"] for item in vias],
                 c=[max(item["ratio"], 1e-6) for item in vias], cmap=colormap, norm=norm, s=3, marker="s")
    for layer, x, y in sources:
        axes.plot(x, y, marker="*", color="white", markeredgecolor="black", markersize=12)
    axes.autoscale()
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    figure.colorbar(lines, ax=axes, extend="max", label="current / (70% of DC limit at 125 C)")
    figure.savefig(path, dpi=80, bbox_inches="tight")
    plt.close(figure)


def draw_drop(path, title, points, sources):
    import matplotlib.pyplot as plt

    figure, axes = plt.subplots(figsize=(12, 8))
    points = sorted(points, key=lambda point: point[2])
    image = axes.scatter([p[0] for p in points], [p[1] for p in points], c=[p[2] for p in points],
                         cmap="inferno_r", s=0.5, marker="s", linewidths=0)
    for layer, x, y in sources:
        axes.plot(x, y, marker="*", color="cyan", markeredgecolor="black", markersize=12)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    figure.colorbar(image, ax=axes, label="static drop (mV)")
    figure.savefig(path, dpi=80, bbox_inches="tight")
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Judge supply current density against the technology's DC limits")
    parser.add_argument("level", help="block name, for example tone_engine or opah_trk")
    parser.add_argument("--ir", help="sign-off ir folder (default build/signoff/LEVEL/ir)")
    parser.add_argument("--odb", help="routed database (default build/LEVEL/final.odb)")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--config", help="sign-off configuration for the feed points (default signoff/LEVEL.toml)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", help="output folder (default build/current/LEVEL)")
    parser.add_argument("--run", default="", help="run name for the maps' titles")
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "SHAPES"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump_shapes(args.dump[0], args.nets, args.dump[1])
        return 0

    ir = Path(args.ir or f"build/signoff/{args.level}/ir")
    odb_path = Path(args.odb or f"build/{args.level}/final.odb")
    config = Path(args.config or f"signoff/{args.level}.toml")
    out = Path(args.out or f"build/current/{args.level}")
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Check the inputs
    inputs = [ir / f"{net}.{kind}" for net in args.nets for kind in ("current.csv", "voltage.csv", "log")]
    inputs += [odb_path, Path(args.lef)]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"current_density: FAIL, missing {', '.join(missing)}")
        return 1

    # Read the technology limits
    # The LEF values are the maximum current densities of the SG13G2 Process Specification
    # (section 2.15) at 105 C, derated to 125 C above. Every width is held to the per-um value,
    # which is stricter than the fixed current that section allows lines under 0.36 um (Metal1)
    # and 0.3 um (Metal2 to Metal5).
    limits, pitches, cuts = read_lef(args.lef)
    print(f"current_density: {args.level}: DC limits at 105 C from {args.lef}: "
          + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))
    print(f"current_density: {args.level}: derated to 125 C by {DERATING:.4f} (Black, n = {CURRENT_EXPONENT:g}, "
          f"Ea = {ACTIVATION_EV:g} eV)")

    # Read the supply shapes
    shapes_path = out / "shapes.txt"
    print(f"current_density: {args.level}: reading supply shapes of {odb_path}")
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "-python",
               str(Path(__file__).resolve()), args.level, "--nets", *args.nets, "--dump", str(odb_path), str(shapes_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not shapes_path.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("current_density: FAIL, openroad could not read the supply shapes")
        return 1
    wires, arrays = read_shapes(shapes_path)
    shapes_path.unlink()

    # Read the feed points for the maps
    sources = {}
    if config.is_file():
        sources = tomllib.loads(config.read_text()).get("power", {}).get("sources", {})

    # Judge every net
    supply = max(read_supply(ir / f"{net}.log") for net in args.nets)
    summary = [f"Current density of {args.level} at {SCALE} times the workload's currents, "
               f"against {FRACTION:.0%} of the DC limits of {args.lef} derated to 125 C by {DERATING:.4f}",
               f"Currents from {ir}, widths from {odb_path}", ""]
    table = [f"{'net':5} {'layer':10} {'items':>7} {'over':>5} {'worst':>8} {'current mA':>10} {'size':>10}  location (um)"]
    worst_overall = 0.0
    over_overall = 0
    for net in args.nets:
        print(f"current_density: {args.level}: judging {net}")
        try:
            rows = read_rows(ir / f"{net}.current.csv", CURRENT_HEADER)
            voltages = read_rows(ir / f"{net}.voltage.csv", VOLTAGE_HEADER)
        except ValueError as error:
            problems.append(str(error))
            continue
        if not rows or not voltages:
            problems.append(f"{net}: current.csv has {len(rows)} rows, voltage.csv {len(voltages)}")
            continue
        items, ambiguous = judge_net(net, rows, wires, arrays, limits, pitches, cuts, problems)
        if ambiguous:
            summary.append(f"{net}: {ambiguous} via rows lie within 1 um as near to a second array; both carry them")

        # List the items that carry a tenth of their limit or more
        with open(out / f"{net}_items.csv", "w", newline="") as listing:
            writer = csv.writer(listing)
            writer.writerow(["layer", "x_um", "y_um", "current_mA", "size", "ratio"])
            for item in sorted(items, key=lambda item: -item["ratio"]):
                if item["ratio"] < 0.1:
                    break
                writer.writerow([item["layer"], f"{item['x']:.2f}", f"{item['y']:.2f}",
                                 f"{item['current'] * 1e3:.4f}", item["size"], f"{item['ratio']:.4f}"])

        # Tabulate by layer
        by_layer = defaultdict(list)
        for item in items:
            by_layer[item["layer"]].append(item)
        for layer in sorted(by_layer, key=lambda name: list(limits).index(name)):
            group = by_layer[layer]
            worst = max(group, key=lambda item: item["ratio"])
            over = sum(item["ratio"] > 1.0 for item in group)
            over_overall += over
            worst_overall = max(worst_overall, worst["ratio"])
            table.append(f"{net:5} {layer:10} {len(group):7} {over:5} {worst['ratio']:8.4f} "
                         f"{worst['current'] * 1e3:10.4f} {worst['size']:>10}  ({worst['x']:.2f}, {worst['y']:.2f})")

        # Draw the maps
        ground = read_supply(ir / f"{net}.log") == 0.0
        points = []
        for number, row in voltages:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                problems.append(f"{net}.voltage.csv line {number}: cannot read {','.join(row)}")
                continue
            points.append((x, y, SCALE * 1e3 * (volts if ground else supply - volts)))
        feeds = sources.get(net, [])
        worst_drop = max((point[2] for point in points), default=0.0)
        summary.append(f"{net}: static drop at {SCALE} times the workload {worst_drop:.3f} mV "
                       f"({100 * worst_drop / 1e3 / supply:.3f}% of {supply:g} V), {len(points)} pins")

        # Current into the grid at each feed
        try:
            feed_boxes = read_feeds(ir / f"{net}.tcl")
        except (OSError, ValueError) as error:
            problems.append(str(error))
            feed_boxes = []
        currents = feed_currents(rows, feed_boxes, 1000)
        for (layer, x0, y0, x1, y1), current in zip(feed_boxes, currents):
            if current == 0.0 and len(feed_boxes) <= 12:
                problems.append(f"{net}: no segment leaves the feed at ({x0 / 1000:.2f}, {y0 / 1000:.2f}) um")
            if len(feed_boxes) > 12:
                continue
            summary.append(f"{net}: feed on {layer} at ({x0 / 1000:.2f}, {y0 / 1000:.2f}) to ({x1 / 1000:.2f}, "
                           f"{y1 / 1000:.2f}) um, {x1 / 1000 - x0 / 1000:.2f} x {y1 / 1000 - y0 / 1000:.2f} um: "
                           f"{SCALE * current * 1e3:.2f} mA at {SCALE} times the workload")
        if len(feed_boxes) > 12:
            summary.append(f"{net}: fed over {len(feed_boxes)} block pin shapes, whose currents are not listed")
        elif feed_boxes:
            summary.append(f"{net}: all feeds {SCALE * sum(currents) * 1e3:.2f} mA at {SCALE} times the workload")
        draw_drop(out / f"{net}_ir_drop.png",
                  f"{args.level} {net}: static drop at {SCALE} x workload, worst {worst_drop:.3f} mV"
                  f"{', run ' + args.run if args.run else ''}", points, feeds)
        worst_ratio = max((item["ratio"] for item in items), default=0.0)
        draw_current(out / f"{net}_current_density.png",
                     f"{args.level} {net}: current at {SCALE} x workload over {FRACTION:.0%} of the DC limit at 125 C, "
                     f"worst {worst_ratio:.4f}{', run ' + args.run if args.run else ''}", items, feeds)

    # Report
    summary += [""] + table + [""]
    summary += [f"problem: {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        summary.append(f"problem: {len(problems) - 50} more")
    verdict = "FAIL" if problems or over_overall else "PASS"
    summary.append(f"current_density: {verdict}, worst ratio {worst_overall:.4f}, {over_overall} items over, "
                   f"{len(problems)} problems")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

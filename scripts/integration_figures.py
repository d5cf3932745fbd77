#!/usr/bin/env python3
"""Figures of the integration notes, read from a build's final layout, views and sign-off runs

Reads the top's final DEF (outline, pins, supply taps), the hand-off Liberty views of both levels
(clock tree paths), sign-off's timing tables of the top (clock arrival at every register, mode func)
and sign-off's clock check (port skew), and prints the figures that doc/integration.rst gives, each
line naming the file it came from. It fails on a missing file or a figure it cannot find.
"""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def outline(text):
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match or not units:
        raise Missing("DEF has no DIEAREA or UNITS")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    return scale, points


def pins(text, scale):
    """Each pin's ports: (layer, centre x, centre y, width, height) in microns"""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Missing("DEF has no PINS section")
    found = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        ports = []
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                block):
            if orient != "N":
                raise Missing(f"pin {name} has orientation {orient}, which this script does not turn")
            x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
            ports.append((layer, (x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale,
                          (x1 - x0) / scale, (y1 - y0) / scale))
        if not ports:
            raise Missing(f"pin {name} has no placed shape")
        found[name] = ports
    return found


def pin_groups(found, die):
    segments = list(zip(die, die[1:] + die[:1]))

    def edge(x, y):
        """The outline's edge that a point lies on, within 0.5 um"""
        for (x0, y0), (x1, y1) in segments:
            if x0 == x1 and abs(x - x0) <= 0.5 and min(y0, y1) - 0.5 <= y <= max(y0, y1) + 0.5:
                return f"edge x = {x0:g} (y {min(y0, y1):g} to {max(y0, y1):g})"
            if y0 == y1 and abs(y - y0) <= 0.5 and min(x0, x1) - 0.5 <= x <= max(x0, x1) + 0.5:
                return f"edge y = {y0:g} (x {min(x0, x1):g} to {max(x0, x1):g})"
        return f"no edge at ({x:.2f}, {y:.2f})"

    groups = []
    for lane in range(4):
        names = [f"smp_valid[{lane}]"] + [f"smp_i[{16 * lane + b}]" for b in range(16)] + \
                [f"smp_q[{16 * lane + b}]" for b in range(16)] + [f"smp_tone[{8 * lane + b}]" for b in range(8)]
        groups.append((f"samples lane {lane}", names))
    for lane in range(4):
        names = [f"tone_valid[{lane}]"] + [f"tone_index[{10 * lane + b}]" for b in range(10)] + \
                [f"tone_word[{32 * lane + b}]" for b in range(32)]
        groups.append((f"tone updates lane {lane}", names))
    groups.append(("clocks, resets and test", ["clk", "mbist_done", "mbist_en", "mbist_fail", "pclk", "presetn",
                                               "rst_n", "scan_en"] + [f"scan_in[{b}]" for b in range(5)] +
                   [f"scan_out[{b}]" for b in range(5)] + ["test_mode"]))
    groups.append(("results", [f"res_data[{b}]" for b in range(32)] + ["res_last", "res_ready", "res_valid"]))
    groups.append(("APB", [f"apb_paddr[{b}]" for b in range(16)] + ["apb_penable"] +
                   [f"apb_prdata[{b}]" for b in range(32)] + ["apb_pready", "apb_psel", "apb_pslverr"] +
                   [f"apb_pwdata[{b}]" for b in range(32)] + ["apb_pwrite"]))
    lines = []
    listed = set()
    for title, names in groups:
        missing = [name for name in names if name not in found]
        if missing:
            raise Missing(f"{title}: no pin {missing[0]}")
        listed.update(names)
        shapes = [found[name][0] for name in names]
        layers = sorted({shape[0] for shape in shapes})
        vertical = all(abs(shape[1] - shapes[0][1]) < 1 for shape in shapes)
        # The pin's outer side, which lies on the edge
        sides = set()
        for layer, x, y, w, h in shapes:
            outer = [(x - w / 2, y), (x + w / 2, y)] if vertical else [(x, y - h / 2), (x, y + h / 2)]
            sides.add(min((edge(*point) for point in outer), key=lambda name: name.startswith("no edge")))
        along = [shape[2] if vertical else shape[1] for shape in shapes]
        ordered = sorted(along)
        pitch = statistics.median(b - a for a, b in zip(ordered, ordered[1:])) if len(ordered) > 1 else 0.0
        axis = "y" if vertical else "x"
        size = f"{shapes[0][3]:.2f} x {shapes[0][4]:.2f} um"
        lines.append(f"pins: {title}: {len(names)} pins on {'; '.join(sorted(sides))}, layer "
                     f"{', '.join(layers)}, {size}, pitch {pitch:.2f} um, centres {axis} {along[0]:.2f} (first) to "
                     f"{along[-1]:.2f} (last)")
    others = sorted(name for name in found if name not in listed and name not in ("VDD", "VSS"))
    lines.append(f"pins: {len(found)} pins in all, {len(others)} outside the groups above"
                 + (f": {', '.join(others[:8])}" if others else ""))
    for net in ("VDD", "VSS"):
        if net not in found:
            raise Missing(f"no {net} pin")
        for layer, x, y, w, h in sorted(found[net], key=lambda port: (port[1], port[2])):
            side = min((edge(*point) for point in ((x - w / 2, y), (x, y - h / 2))),
                       key=lambda name: name.startswith("no edge"))
            lines.append(f"taps: {net} on {side}: centre ({x:.2f}, {y:.2f}), {layer}, {w:.2f} x {h:.2f} um")
    return lines


def clock_paths(path, clock):
    text = read(path)
    match = re.search(r'pin\("' + re.escape(clock) + r'"\) \{(.*?)\n    \}', text, re.S)
    if not match:
        raise Missing(f"{path}: no pin {clock}")
    values = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(r"timing_type : " + kind + r";.*?cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\);.*?"
                        r"cell_fall\(scalar\) \{\s*values\(\"([-\d.]+)\"\);", match.group(1), re.S)
        if not arc:
            raise Missing(f"{path}: pin {clock} has no {kind}")
        values[kind] = (float(arc.group(1)), float(arc.group(2)))
    return values


def register_clocks(path):
    arrivals = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            arrivals.setdefault(fields[1], []).append(float(fields[3]))
    if not arrivals:
        raise Missing(f"{path}: no sink rows")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--handoff", required=True, help="hand-off folder with opah_trk/ and tone_engine/ views")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the top")
    args = parser.parse_args()
    try:
        text = read(args.def_file)
        scale, die = outline(text)
        print(f"outline: {args.def_file}: " + " ".join(f"({x:g}, {y:g})" for x, y in die))
        for line in pin_groups(pins(text, scale), die):
            print(line)
        for level, clocks in (("opah_trk", ("clk", "pclk")), ("tone_engine", ("clk",))):
            for corner in CORNERS:
                lib = Path(args.handoff) / level / f"{level}_{corner}.lib"
                for clock in clocks:
                    paths = clock_paths(lib, clock)
                    low, high = paths["min_clock_tree_path"], paths["max_clock_tree_path"]
                    print(f"views: {level} {corner} {clock}: min_clock_tree_path {low[0]:.3f}, {low[1]:.3f}; "
                          f"max_clock_tree_path {high[0]:.3f}, {high[1]:.3f} (rise, fall; {lib})")
        for corner, name in CORNERS.items():
            table = Path(args.signoff) / "timing" / "func" / name / "sta.tsv"
            for clock, values in sorted(register_clocks(table).items()):
                print(f"registers: {corner} {clock}: {len(values)} registers, {min(values):.3f} to "
                      f"{max(values):.3f} ns, mean {statistics.mean(values):.3f} ({table})")
        report = Path(args.signoff) / "report.json"
        try:
            checks = json.loads(read(report))["checks"]
            items = checks["clocks"]["items"]
        except (KeyError, ValueError) as error:
            raise Missing(f"{report}: no clocks check ({error})")
        skews = [item for item in items if item["name"].startswith("port_skew/func/")]
        if not skews:
            raise Missing(f"{report}: no port skew items")
        for item in skews:
            print(f"port skew: {item['name'].split('/', 2)[2]}: {item['text']} ({report})")
    except Missing as error:
        print(f"integration_figures: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

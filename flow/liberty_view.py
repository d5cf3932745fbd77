#!/usr/bin/env python3
"""Liberty view supplies and clock tree paths"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
PATH_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, name, header, indent):
        self.kind, self.name, self.header, self.indent = kind, name, header, indent
        self.items = []
        self.closing = indent + "}"

    def children(self, *kinds):
        return [item for item in self.items if isinstance(item, Group) and item.kind in kinds]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"^\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;", item)
                if match:
                    return match.group(1).strip()
        return None

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.closing


def parse(path):
    """The file's top group, read one statement a line as write_timing_model writes it"""
    stack = [Group("file", "", "", "")]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = HEADER.match(line)
        if match:
            group = Group(match.group(1), match.group(2), line, line[:len(line) - len(line.lstrip())])
            stack[-1].items.append(group)
            stack.append(group)
        elif line.strip() == "}":
            if len(stack) == 1:
                raise Fault(f"{path}:{number}: a brace closes no group")
            stack.pop().closing = line
        elif "{" in line or "}" in line:
            raise Fault(f"{path}:{number}: cannot read the line {line.strip()!r}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise Fault(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def the_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Fault(f"{path}: {len(cells)} cells, not one")
    return cells[0]


def tree_paths(pin):
    """{(kind, edge): ns} of a clock pin's clock tree path arcs"""
    found = {}
    for timing in pin.children("timing"):
        kind = timing.attribute("timing_type")
        if kind not in PATH_TYPES:
            continue
        for edge in ("rise", "fall"):
            for table in timing.children(f"cell_{edge}"):
                values = [match.group(1) for item in table.items if isinstance(item, str)
                          for match in [re.match(r'^\s*values\(\s*"([-\d.]+)"\s*\)\s*;', item)] if match]
                if len(values) != 1:
                    raise Fault(f"pin {pin.name}: {kind} cell_{edge} has no single value")
                found[kind, edge] = float(values[0])
    return found


def timing_group(kind, values, indent):
    inner = indent + "  "
    group = Group("timing", "", f"{indent}timing() {{", indent)
    group.items += [f"{inner}timing_sense : positive_unate;", f"{inner}timing_type : {kind};"]
    for edge in ("rise", "fall"):
        table = Group(f"cell_{edge}", "scalar", f"{inner}cell_{edge}(scalar) {{", inner)
        table.items.append(f'{inner}  values("{values[edge]:.5f}");')
        group.items.append(table)
    return group


def nominal_voltage(path):
    match = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)\s*;", Path(path).read_text(), re.M)
    if not match:
        raise Fault(f"{path}: no nom_voltage")
    return float(match.group(1))


def add_supplies(library, cell, power, ground, voltage):
    supplies = {name: "primary_power" for name in power} | {name: "primary_ground" for name in ground}
    if len(power) != 1 or len(ground) != 1:
        raise Fault(f"the block has power {power} and ground {ground}, and each signal pin needs exactly one of each")

    # Declare each supply's voltage beside the library's own
    index = next((i for i, item in enumerate(library.items) if isinstance(item, str) and "nom_voltage" in item), None)
    if index is None:
        raise Fault("the view has no nom_voltage")
    declared = float(library.attribute("nom_voltage"))
    if abs(declared - voltage) > 1e-6:
        raise Fault(f"the view's nom_voltage {declared} is not the cell library's {voltage}")
    maps = [f"  voltage_map ({name}, {voltage if kind == 'primary_power' else 0.0:.2f});" for name, kind in supplies.items()]
    library.items[index + 1:index + 1] = maps

    # Drop the supplies that the writer gave as signal inputs
    for group in cell.children("bus", "bundle"):
        if group.name in supplies:
            raise Fault(f"the supply {group.name} is a {group.kind}")
    dropped = [item for item in cell.children("pin") if item.name in supplies]
    cell.items = [item for item in cell.items if item not in dropped]

    # Put one pg_pin for each supply ahead of the signal pins
    first = next(i for i, item in enumerate(cell.items + [None]) if not isinstance(item, str))
    indent = cell.indent + "  "
    for name, kind in reversed(supplies.items()):
        group = Group("pg_pin", name, f'{indent}pg_pin ("{name}") {{', indent)
        group.items += [f"{indent}  pg_type : {kind};", f'{indent}  voltage_name : "{name}";']
        cell.items.insert(first, group)

    # Relate every signal pin and bus to the supplies
    related = 0
    for group in cell.children("pin", "bus", "bundle"):
        for item in [group] + group.children("pin"):
            index = next((i for i, line in enumerate(item.items) if isinstance(line, str) and
                          re.match(r"^\s*direction\s*:", line)), None)
            if index is None:
                raise Fault(f"{item.kind} {item.name} has no direction")
            inner = item.items[index][:len(item.items[index]) - len(item.items[index].lstrip())]
            item.items[index + 1:index + 1] = [f'{inner}related_power_pin : "{power[0]}";',
                                               f'{inner}related_ground_pin : "{ground[0]}";']
            related += 1
    return [item.name for item in dropped], related


def read_clocks(path, partitions):
    """{clock: (port, {(kind, edge): ns}, summary)} from the session's table of clock pins"""
    clocks, sinks = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "sink" and len(fields) == 6:
            sinks.setdefault(fields[1], []).append((fields[2], fields[3], float(fields[4]), float(fields[5])))
        else:
            raise Fault(f"{path}:{number}: cannot read the line {line!r}")

    found = {}
    for clock, (port, fall_time) in clocks.items():
        spans = {"register": [], "pin": [], "tree": []}
        low = {"rise": [], "fall": []}
        high = {"rise": [], "fall": []}
        memories = 0
        for pin, kind, rise, fall in sinks.get(clock, []):
            at = {"rise": rise, "fall": fall - fall_time}
            if kind == "register":
                spans["register"].append(rise)
                for edge in at:
                    low[edge].append(at[edge])
                    high[edge].append(at[edge])
            elif kind in partitions:
                own = partitions[kind].get(pin.rsplit("/", 1)[1])
                if not own or len(own) != 4:
                    raise Fault(f"the view of {kind} gives no clock tree paths of {pin.rsplit('/', 1)[1]}")
                spans["pin"].append(rise)
                spans["tree"] += [own["min_clock_tree_path", "rise"], own["max_clock_tree_path", "rise"]]
                for edge in at:
                    low[edge].append(at[edge] + own["min_clock_tree_path", edge])
                    high[edge].append(at[edge] + own["max_clock_tree_path", edge])
            else:
                memories += 1
        if not low["rise"]:
            print(f"liberty_view: {clock} reaches no register, its clock tree paths stay as written")
            continue
        values = {("min_clock_tree_path", edge): min(low[edge]) for edge in low}
        values |= {("max_clock_tree_path", edge): max(high[edge]) for edge in high}
        summary = f"{clock} at rise: {len(spans['register'])} registers"
        if spans["register"]:
            summary += f" {min(spans['register']):.3f} to {max(spans['register']):.3f} ns"
        if spans["pin"]:
            summary += (f", {len(spans['pin'])} partition clock pins {min(spans['pin']):.3f} to {max(spans['pin']):.3f} ns"
                        f" plus the partition's own tree {min(spans['tree']):.3f} to {max(spans['tree']):.3f} ns")
        summary += f", {memories} memory clock pins left out." if memories else "."
        found[clock] = (port, values, summary)
    return found


def set_tree_paths(cell, port, values):
    pin = next((item for item in cell.children("pin") if item.name == port), None)
    if pin is None:
        raise Fault(f"the view has no pin {port}")
    kept = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing" and
                                                item.attribute("timing_type") in PATH_TYPES)]
    first = next((i for i, item in enumerate(kept) if isinstance(item, Group)), len(kept))
    indent = pin.indent + "  "
    kept[first:first] = [timing_group(kind, {edge: values[kind, edge] for edge in ("rise", "fall")}, indent)
                         for kind in PATH_TYPES]
    pin.items = kept


CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling",
               "recovery_rising", "removal_rising", "recovery_falling", "removal_falling")


def add_check_ocv(cell, clocks, fraction):
    """Add the on-chip variation of the block's own clock tree to every timing check arc

    write_timing_model writes a check arc with the block's internal clock latency at its nominal
    delay, and the level above derates cell delays but not check values. In a flat run the capture
    clock inside the block is derated late for hold and early for setup, so each check needs
    fraction times that latency more. The latency taken is the clock's latest register, the view's
    max_clock_tree_path, which errs on the safe side for registers clocked earlier.
    Returns {clock port: (latency, added ns, arcs)}."""
    added = {port: (latency, fraction * latency, 0) for port, latency in clocks.items()}
    pins = [pin for group in cell.children("pin", "bus", "bundle") for pin in [group] + group.children("pin")]
    for pin in pins:
        for timing in pin.children("timing"):
            if timing.attribute("timing_type") not in CHECK_TYPES:
                continue
            related = timing.attribute("related_pin")
            if related not in added:
                raise Fault(f"pin {pin.name}: a check against {related}, which is not a clock of the view")
            latency, delta, count = added[related]
            tables = timing.children("rise_constraint", "fall_constraint")
            if not tables:
                raise Fault(f"pin {pin.name}: a check against {related} without a constraint table")
            for table in tables:
                rows = [i for i, item in enumerate(table.items) if isinstance(item, str) and
                        re.match(r"^\s*values\(", item)]
                if len(rows) != 1:
                    raise Fault(f"pin {pin.name}: a {table.kind} table without a single values line")
                line = table.items[rows[0]]
                match = re.match(r'^(\s*values\(\s*")([-\d., ]+)("\s*\)\s*;)\s*$', line)
                if not match:
                    raise Fault(f"pin {pin.name}: cannot read {line.strip()!r}")
                numbers = [float(value) + delta for value in match.group(2).split(",")]
                table.items[rows[0]] = match.group(1) + ", ".join(f"{value:.5f}" for value in numbers) + match.group(3)
            added[related] = (latency, delta, count + 1)
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the view that write_timing_model wrote, rewritten in place")
    parser.add_argument("--cell-library", required=True, help="the corner's stock cell library, for its voltage")
    parser.add_argument("--power", action="append", default=[])
    parser.add_argument("--ground", action="append", default=[])
    parser.add_argument("--clocks", required=True, help="the session's table of clock pins")
    parser.add_argument("--partitions", nargs="*", default=[], help="views of the partitions placed in the block")
    parser.add_argument("--check-ocv", type=float, required=True,
                        help="on-chip variation of the block's clock tree to add to the check arcs (0.05 for 5%%)")
    args = parser.parse_args()
    name = Path(args.view).name
    try:
        library = parse(args.view)
        cell = the_cell(library, args.view)
        voltage = nominal_voltage(args.cell_library)
        dropped, related = add_supplies(library, cell, args.power, args.ground, voltage)
        print(f"liberty_view: {name}: {', '.join(args.power + args.ground)} as pg_pin at {voltage} V, "
              f"{', '.join(dropped) or 'no supply'} taken from the signal pins, {related} pins and buses related")

        partitions = {}
        for path in args.partitions:
            view = the_cell(parse(path), path)
            partitions[view.name] = {pin.name: tree_paths(pin) for pin in view.children("pin")}
        summaries = []
        latest = {}
        for clock, (port, values, summary) in read_clocks(args.clocks, partitions).items():
            set_tree_paths(cell, port, values)
            summaries.append(summary)
            latest[port] = values["max_clock_tree_path", "rise"]
            print(f"liberty_view: {name}: {port}: min_clock_tree_path "
                  f"{values['min_clock_tree_path', 'rise']:.3f}, {values['min_clock_tree_path', 'fall']:.3f}; "
                  f"max_clock_tree_path {values['max_clock_tree_path', 'rise']:.3f}, "
                  f"{values['max_clock_tree_path', 'fall']:.3f} (rise, fall); {summary}")

        # Give the check arcs the variation of the block's own clock tree
        ocv = add_check_ocv(cell, latest, args.check_ocv)
        for port, (latency, delta, count) in ocv.items():
            print(f"liberty_view: {name}: {port}: {count} check arcs {delta * 1000:+.1f} ps, "
                  f"{args.check_ocv:g} of the latest register clock at {latency:.3f} ns")
            summaries.append(f"Each check arc against {port} carries {delta:.5f} ns more than written, {args.check_ocv:g} "
                             f"of its latest register clock ({latency:.3f} ns), for the variation of the block's own tree.")

        # Say in the view what its clock tree paths mean
        text = (f"{' and '.join(args.power + args.ground)} are pg_pins, and every signal pin relates to them. "
                "min_clock_tree_path and max_clock_tree_path give the earliest and latest clock of the registers "
                "of both levels, each register's midway between its early and late arrival, and a partition "
                "register's as the arrival at the partition's clock pin plus the partition's own tree. "
                + " ".join(summaries))
        index = next((i for i, item in enumerate(library.items) if isinstance(item, str) and
                      re.match(r"^\s*comment\s*:", item)), None)
        line = f'  comment                        : "{text}";'
        if index is None:
            library.items.insert(0, line)
        else:
            library.items[index] = line

        Path(args.view).write_text("\n".join(library.lines()) + "\n")
    except (Fault, OSError, ValueError) as error:
        print(f"liberty_view: FAIL {name}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

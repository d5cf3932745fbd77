#!/usr/bin/env python3
"""Liberty view supply check"""

import os
import re
import sys
from pathlib import Path

CELL_LIBRARIES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\})|([\w.\[\]]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;?\s*(?=\n|$|\}))',
                   re.S)


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.groups = {}, [], []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def read(path):
    """The library group of a Liberty file, read token by token"""
    text = Path(path).read_text()
    root = Group("file", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"line {line}: cannot read {text[position:position + 40].strip()!r}")
        position = match.end()
        comment, closing, kind, arguments, opening, key, value = match.groups()
        if comment:
            continue
        if closing:
            if len(stack) == 1:
                raise Fault("a brace closes no group")
            stack.pop()
        elif kind and opening == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind:
            stack[-1].complex.append((kind, [part.strip().strip('"') for part in arguments.split(",")]))
        else:
            stack[-1].attributes[key] = value.strip().strip('"')
    if len(stack) != 1:
        raise Fault(f"{len(stack) - 1} groups are not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise Fault(f"{len(libraries)} library groups")
    return libraries[0]


def lef_supplies(path):
    """{pin: POWER or GROUND} of the abstract's supply pins"""
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
    if not supplies:
        raise Fault(f"{path} gives no supply pins")
    return supplies


def check(view):
    faults = []
    match = re.match(r"^(\w+?)_(slow|typ|fast)\.lib$", view.name)
    if not match:
        raise Fault("the name is not BLOCK_CORNER.lib")
    block, corner = match.groups()
    lef = view.with_name(f"{block}.lef")
    supplies = lef_supplies(lef)
    cell_library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib" / \
        f"sg13g2_stdcell_{CELL_LIBRARIES[corner]}.lib"
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", cell_library.read_text(), re.M)
    if not nominal:
        raise Fault(f"{cell_library} has no nom_voltage")
    voltage = float(nominal.group(1))

    library = read(view)
    cells = [cell for cell in library.all("cell") if cell.name == block]
    if len(cells) != 1:
        raise Fault(f"{len(cells)} cells named {block}")
    cell = cells[0]

    # Voltages of the supplies
    voltages = {arguments[0]: float(arguments[1]) for kind, arguments in library.complex
                if kind == "voltage_map" and len(arguments) == 2}
    if float(library.attributes.get("nom_voltage", "nan")) != voltage:
        faults.append(f"nom_voltage {library.attributes.get('nom_voltage')}, not the cell library's {voltage}")

    # Supply pins
    pg_pins = {group.name: group for group in cell.all("pg_pin")}
    for name, use in supplies.items():
        wanted = "primary_power" if use == "POWER" else "primary_ground"
        group = pg_pins.get(name)
        if group is None:
            faults.append(f"no pg_pin {name}")
            continue
        if group.attributes.get("pg_type") != wanted:
            faults.append(f"pg_pin {name} has pg_type {group.attributes.get('pg_type')}, not {wanted}")
        level = voltages.get(group.attributes.get("voltage_name"))
        expected = voltage if use == "POWER" else 0.0
        if level is None:
            faults.append(f"pg_pin {name} names the voltage {group.attributes.get('voltage_name')}, which no voltage_map gives")
        elif abs(level - expected) > 1e-6:
            faults.append(f"pg_pin {name} is at {level} V, not {expected} V")
    for name in pg_pins:
        if name not in supplies:
            faults.append(f"pg_pin {name} is no supply pin of {lef.name}")
    power = {name for name, group in pg_pins.items() if group.attributes.get("pg_type") == "primary_power"}
    ground = {name for name, group in pg_pins.items() if group.attributes.get("pg_type") == "primary_ground"}

    # Signal pins and buses
    signals = 0
    unrelated = []
    for group in cell.all("pin", "bus", "bundle"):
        for item in [group] + group.all("pin"):
            signals += 1
            label = f"{item.kind} {item.name}"
            if item.name.split("[")[0] in supplies:
                faults.append(f"the supply {item.name} is a signal {item.kind}")
            if item.attributes.get("related_power_pin") not in power:
                unrelated.append(f"{label} has related_power_pin {item.attributes.get('related_power_pin')}")
            if item.attributes.get("related_ground_pin") not in ground:
                unrelated.append(f"{label} has related_ground_pin {item.attributes.get('related_ground_pin')}")
    if not signals:
        faults.append("no signal pins")
    return block, corner, len(pg_pins), signals, voltage, faults + unrelated


def main():
    if len(sys.argv) < 2:
        print("usage: check_liberty_supplies.py VIEW...")
        return 2
    status = 0
    for name in sys.argv[1:]:
        view = Path(name)
        try:
            block, corner, supplies, signals, voltage, faults = check(view)
        except (Fault, OSError, ValueError) as error:
            print(f"check_liberty_supplies: {view}: FAIL, {error}")
            status = 1
            continue
        for fault in faults[:10]:
            print(f"check_liberty_supplies: {view.name}: {fault}")
        if len(faults) > 10:
            print(f"check_liberty_supplies: {view.name}: {len(faults) - 10} more faults")
        verdict = "FAIL" if faults else "PASS"
        print(f"check_liberty_supplies: {view}: {verdict}, {supplies} pg_pins at {voltage} V and 0 V, "
              f"{signals} signal pins and buses, {len(faults)} faults")
        status |= bool(faults)
    print(f"check_liberty_supplies: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

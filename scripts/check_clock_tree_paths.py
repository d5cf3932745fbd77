#!/usr/bin/env python3
"""Clock tree paths of the timing views against sign-off's register clocks"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("tone_engine", "opah_trk")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODE = "func"


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def view_paths(path):
    """{clock port: (min rise, max rise)} of a view's clock pins"""
    text = read(path)
    found = {}
    for match in re.finditer(r'^( *)pin\("(\w+)"\) \{\n(.*?)^\1\}', text, re.M | re.S):
        port, body = match.group(2), match.group(3)
        if not re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            continue
        values = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(r"timing_type\s*:\s*" + kind + r"\s*;.*?cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)",
                            body, re.S)
            if not arc:
                raise Missing(f"{path}: clock pin {port} has no {kind}")
            values[kind] = float(arc.group(1))
        found[port] = (values["min_clock_tree_path"], values["max_clock_tree_path"])
    if not found:
        raise Missing(f"{path}: no clock pin")
    return found


def signoff_registers(folder, corner):
    """{clock: [ns]} of sign-off's sink rows, each register's clock at its active edge"""
    table = Path(folder) / "timing" / MODE / CORNERS[corner] / "sta.tsv"
    found = {}
    for line in read(table).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise Missing(f"{table}: cannot read the line {line!r}")
            found.setdefault(fields[1], []).append(float(fields[3]))
    if not found:
        raise Missing(f"{table}: no sink rows")
    return found, table


def partition_pins(path):
    """{clock: {partition: [rise ns]}} of the partition clock pins in the view session's table"""
    found = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) == 6 and fields[3] in LEVELS:
            found.setdefault(fields[1], {}).setdefault(fields[3], []).append(float(fields[4]))
        elif fields[0] not in ("sink", "clock"):
            raise Missing(f"{path}: cannot read the line {line!r}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with tone_engine/ and opah_trk/ timing views")
    parser.add_argument("--tables", help="folder with the view sessions' clock tables (by default --views)")
    parser.add_argument("--signoff", required=True, help="folder with sign-off's runs of tone_engine/ and opah_trk/")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns either way (0.005)")
    args = parser.parse_args()
    tables = Path(args.tables or args.views)
    status = 0
    try:
        for level in LEVELS:
            for corner in CORNERS:
                view = Path(args.views) / level / f"{level}_{corner}.lib"
                registers, table = signoff_registers(Path(args.signoff) / level, corner)
                pins = partition_pins(tables / level / f"{level}_{corner}_clocks.tsv")
                for clock, (low, high) in sorted(view_paths(view).items()):
                    if clock not in registers:
                        raise Missing(f"{table}: no sink rows of {clock}")
                    first, last = min(registers[clock]), max(registers[clock])
                    parts = [f"{len(registers[clock])} registers {first:.3f} to {last:.3f}"]

                    # Put each partition's registers behind its clock pins
                    for partition, arrivals in sorted(pins.get(clock, {}).items()):
                        inside, _ = signoff_registers(Path(args.signoff) / partition, corner)
                        if clock not in inside:
                            raise Missing(f"sign-off's {partition} run has no sink rows of {clock}")
                        early = min(arrivals) + min(inside[clock])
                        late = max(arrivals) + max(inside[clock])
                        parts.append(f"{partition} registers {early:.3f} to {late:.3f} from its clock pins at "
                                     f"{min(arrivals):.3f} to {max(arrivals):.3f} (view session) and its own "
                                     f"{min(inside[clock]):.3f} to {max(inside[clock]):.3f} (sign-off)")
                        first, last = min(first, early), max(last, late)

                    verdict = "PASS"
                    if abs(low - first) > args.tolerance or abs(high - last) > args.tolerance:
                        verdict = f"FAIL, off by {low - first:+.3f} and {high - last:+.3f} ns"
                        status = 1
                    print(f"clock_tree_paths: {level} {corner} {clock}: view {low:.3f} to {high:.3f} ns, "
                          f"sign-off {first:.3f} to {last:.3f} ns ({'; '.join(parts)}): {verdict}")
    except Missing as error:
        print(f"clock_tree_paths: FAIL, {error}")
        return 1
    print(f"clock_tree_paths: rising clock only, mode {MODE}, within {args.tolerance:.3f} ns; "
          "sign-off does not print the arrival at a partition's clock pin, so it comes from the view session's table")
    print(f"clock_tree_paths: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

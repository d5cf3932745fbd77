#!/usr/bin/env python3
"""Clock tree paths of the timing views against the register clocks that they stand for

Each view session (flow/abstract.tcl) writes two tables of register clocks, each register's
midway between its early and late arrival: LEVEL_CORNER_clocks.tsv with the port drivers left
out, as the view is written, and LEVEL_CORNER_clocks_driven.tsv with the constraints' port
drivers applied, as sign-off reads them. Each comparison is made under one set of drivers:

- view: the view's min_clock_tree_path and max_clock_tree_path (rising clock) equal the earliest
  and latest register clock of the undriven table, a partition's registers counted as the arrival
  at its clock pin plus the partition's own undriven registers at that corner;
- sign-off: every register of sign-off's sink rows (mode func) has the clock of the driven table,
  and every register of that table is in sign-off's rows.

Both within the tolerance. The difference between the two tables is printed as the share of the
port drivers, which the views leave to the level above.
"""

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


def session_table(path):
    """{clock: {"ports": {port}, "register": {pin: rise}, PARTITION: {pin: rise}}} of a view session's table"""
    found = {}
    ports = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            ports[fields[1]] = fields[2]
        elif fields[0] == "sink" and len(fields) == 6:
            try:
                rise = float(fields[4])
            except ValueError:
                raise Missing(f"{path}: cannot read the line {line!r}")
            found.setdefault(fields[1], {}).setdefault(fields[3], {})[fields[2]] = rise
        else:
            raise Missing(f"{path}: cannot read the line {line!r}")
    if not found:
        raise Missing(f"{path}: no sink rows")
    return found, ports


def signoff_registers(folder, corner):
    """{clock: {pin: ns}} of sign-off's sink rows, each register's clock at its active edge"""
    table = Path(folder) / "timing" / MODE / CORNERS[corner] / "sta.tsv"
    found = {}
    for line in read(table).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise Missing(f"{table}: cannot read the line {line!r}")
            found.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    if not found:
        raise Missing(f"{table}: no sink rows")
    return found, table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder with tone_engine/ and opah_trk/ timing views")
    parser.add_argument("--tables", help="folder with the view sessions' clock tables (by default --views)")
    parser.add_argument("--signoff", required=True, help="folder with sign-off's runs of tone_engine/ and opah_trk/")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns either way (0.005)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS,
                        help="levels to check, each with the partitions that it holds (both)")
    args = parser.parse_args()
    tables = Path(args.tables or args.views)
    tol = args.tolerance
    status = 0
    try:
        undriven = {}
        for level in args.levels:
            for corner in CORNERS:
                undriven[level, corner], _ = session_table(tables / level / f"{level}_{corner}_clocks.tsv")
        for level in args.levels:
            for corner in CORNERS:
                plain = undriven[level, corner]
                driven, _ = session_table(tables / level / f"{level}_{corner}_clocks_driven.tsv")
                signoff, table = signoff_registers(Path(args.signoff) / level, corner)
                view = Path(args.views) / level / f"{level}_{corner}.lib"
                for clock, (low, high) in sorted(view_paths(view).items()):
                    if clock not in plain or not plain[clock].get("register"):
                        raise Missing(f"{level} {corner}: the undriven table has no registers of {clock}")
                    own = plain[clock]["register"]
                    first, last = min(own.values()), max(own.values())
                    parts = [f"{len(own)} registers {first:.3f} to {last:.3f}"]
                    # Put each partition's registers behind its clock pins, both undriven
                    for partition in LEVELS:
                        pins = plain[clock].get(partition)
                        if not pins:
                            continue
                        if (partition, corner) not in undriven:
                            raise Missing(f"{level} holds {partition}, which is not among the levels checked")
                        inside = undriven[partition, corner].get(clock, {}).get("register")
                        if not inside:
                            raise Missing(f"{partition} {corner}: the undriven table has no registers of {clock}")
                        early = min(pins.values()) + min(inside.values())
                        late = max(pins.values()) + max(inside.values())
                        parts.append(f"{len(pins)} {partition} clock pins {min(pins.values()):.3f} to "
                                     f"{max(pins.values()):.3f} plus its own registers {min(inside.values()):.3f} "
                                     f"to {max(inside.values()):.3f}")
                        first, last = min(first, early), max(last, late)
                    verdict = "PASS"
                    if abs(low - first) > tol or abs(high - last) > tol:
                        verdict = f"FAIL, off by {low - first:+.4f} and {high - last:+.4f} ns"
                        status = 1
                    print(f"clock_tree_paths: {level} {corner} {clock} view: {low:.4f} to {high:.4f} ns, undriven "
                          f"registers {first:.4f} to {last:.4f} ns ({'; '.join(parts)}): {verdict}")

                    # The driven table against sign-off, register by register
                    if clock not in signoff:
                        raise Missing(f"{table}: no sink rows of {clock}")
                    measured = driven.get(clock, {}).get("register", {})
                    theirs = signoff[clock]
                    absent = sorted(set(theirs) - set(measured))
                    extra = sorted(set(measured) - set(theirs))
                    worst, where = 0.0, ""
                    for pin in set(theirs) & set(measured):
                        if abs(measured[pin] - theirs[pin]) > abs(worst):
                            worst, where = measured[pin] - theirs[pin], pin
                    shares = [measured[pin] - own[pin] for pin in measured if pin in own]
                    verdict = "PASS"
                    if absent or extra or abs(worst) > tol:
                        verdict = (f"FAIL, {len(absent)} of sign-off's registers not in the table"
                                   f"{' (' + absent[0] + ')' if absent else ''}, {len(extra)} not in sign-off's"
                                   f"{' (' + extra[0] + ')' if extra else ''}, worst {worst:+.4f} ns at {where or '-'}")
                        status = 1
                    share = f"{min(shares):.4f} to {max(shares):.4f} ns" if shares else "none"
                    print(f"clock_tree_paths: {level} {corner} {clock} sign-off: {len(theirs)} registers, the driven "
                          f"table within {abs(worst):.4f} ns of sign-off's (worst at {where or '-'}); the port "
                          f"drivers add {share}: {verdict}")
    except Missing as error:
        print(f"clock_tree_paths: FAIL, {error}")
        return 1
    print(f"clock_tree_paths: rising clock only, mode {MODE}, within {tol:.3f} ns")
    print(f"clock_tree_paths: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

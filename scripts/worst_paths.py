#!/usr/bin/env python3
"""Worst setup and hold paths from sign-off's timing reports"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}


def read_paths(path):
    """Return each path of an OpenSTA report as a dict"""
    paths = []
    current = None
    in_data = False
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip(), "cells": 0, "buffers": 0}
            in_data = False
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif re.search(r"/(Q|Q_N)\s+\(", line):
            in_data = True
        elif "data arrival time" in line:
            in_data = False
        elif in_data and re.search(r"\(sg13g2_\w+\)$", line):
            current["cells"] += 1
            if re.search(r"\(sg13g2_(buf|dly)\w*\)$", line):
                current["buffers"] += 1
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            current["slack"] = float(match.group(1))
            if "end" not in current or "group" not in current:
                raise ValueError(f"{path}: path from {current['start']} has no endpoint or group")
            paths.append(current)
            current = None
    if current is not None:
        raise ValueError(f"{path}: path from {current['start']} has no slack line")
    return paths


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold paths of every mode and corner")
    parser.add_argument("level", help="block name, for example tone_engine or opah_trk")
    parser.add_argument("--timing", help="sign-off timing folder (default build/signoff/LEVEL/timing)")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = Path(args.timing or f"build/signoff/{args.level}/timing")
    modes = sorted(folder for folder in timing.glob("*") if folder.is_dir())
    if not modes:
        print(f"worst_paths: FAIL, no mode folders in {timing}")
        return 1
    print(f"Worst {args.count} setup and hold paths of {args.level} in each mode and corner, from {timing}")
    print("(written by scripts/worst_paths.py; cells and buffers count the data path's cells)")
    failed = False
    for mode in modes:
        for corner in sorted(folder for folder in mode.glob("*") if folder.is_dir()):
            for check, name in CHECKS.items():
                report = corner / name
                if not report.is_file():
                    print(f"worst_paths: FAIL, {report} missing")
                    failed = True
                    continue
                try:
                    paths = read_paths(report)
                except ValueError as error:
                    print(f"worst_paths: FAIL, {error}")
                    failed = True
                    continue
                if not paths:
                    print(f"worst_paths: FAIL, no path in {report}")
                    failed = True
                    continue
                print(f"\n{mode.name} {corner.name} {check}")
                for path in sorted(paths, key=lambda item: item["slack"])[:args.count]:
                    print(f"  {path['slack']:+8.4f} ns  {path['group']:12} {path['cells']:3} cells {path['buffers']:3} buffers  "
                          f"{path['start']} -> {path['end']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

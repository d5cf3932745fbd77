#!/usr/bin/env python3
"""Minimum-area markers of a DRC report against the whole layout

The top's run of the kit's extra rules reads each partition as a black box: it keeps the
partition's shapes near its edge and drops the rest, and a via's landing that stays behind
alone can read as a piece under the minimum area. This script takes each marker of the named
rule, merges the layer over the whole hierarchy of the GDS (every partition's wiring with the
top's) around the marker, and prints the area of each polygon that the marker touches. A marker
whose polygons all reach the minimum area stands on a cut-out piece of a larger shape; one that
touches a polygon under it, or no polygon, fails.

Usage: min_area_markers.py GDS REPORT.lyrdb... --rule M3.d --layer 30/0 --min-area 0.144
The rule must be a category of at least one of the reports.
"""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


def markers(path, rule):
    report = rdb.ReportDatabase("")
    report.load(path)
    category = None
    for cat in report.each_category():
        if cat.name() == rule or cat.name().split(":")[0].strip() == rule:
            category = cat
    if category is None:
        return None
    found = []
    for item in report.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            if value.is_box():
                found.append(value.box())
            elif value.is_polygon():
                found.append(value.polygon().bbox())
            elif value.is_edge_pair():
                found.append(value.edge_pair().bbox())
            else:
                raise SystemExit(f"min_area_markers: FAIL, a {rule} marker of unread kind: {value}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("reports", nargs="+", help="the DRC run's .lyrdb files")
    parser.add_argument("--rule", required=True, help="the rule's category name, e.g. M3.d")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE of the metal")
    parser.add_argument("--min-area", type=float, required=True, help="um2")
    parser.add_argument("--halo", type=float, default=20.0, help="um merged around each marker (20)")
    args = parser.parse_args()

    boxes = None
    for report in args.reports:
        found = markers(report, args.rule)
        if found is not None:
            print(f"min_area_markers: {report} has {len(found)} {args.rule} markers")
            boxes = (boxes or []) + found
    if boxes is None:
        print(f"min_area_markers: FAIL, no report has a category {args.rule}")
        return 1
    if not boxes:
        print(f"min_area_markers: PASS, no {args.rule} markers")
        return 0
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype = (int(v) for v in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"min_area_markers: FAIL, {args.gds} has no layer {args.layer}")
        return 1
    status = 0
    for box in boxes:
        # Merge the layer flat in a window around the marker, every cell's shapes together
        window = box.enlarged(args.halo, args.halo)
        region = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
        region.merge()
        touched = region.interacting(db.Region(box.to_itype(layout.dbu)))
        areas = [polygon.area() * layout.dbu ** 2 for polygon in touched.each()]
        clipped = [p for p in touched.each() if not window.to_itype(layout.dbu).contains(p.bbox().p1)
                   or not window.to_itype(layout.dbu).contains(p.bbox().p2)]
        verdict = "PASS"
        if not areas:
            verdict = "FAIL, no shape under the marker"
            status = 1
        elif min(areas) < args.min_area:
            verdict = f"FAIL, a polygon of {min(areas):.4f} um2"
            status = 1
        note = f" ({len(clipped)} reaching past the {args.halo} um window, counted to its edge)" if clipped else ""
        print(f"min_area_markers: {args.rule} at {box}: {len(areas)} polygon(s) of "
              f"{', '.join(f'{a:.3f}' for a in areas)} um2 in the whole layout{note}: {verdict}")
    print(f"min_area_markers: {len(boxes)} markers, {'FAIL' if status else 'PASS'} "
          f"(minimum {args.min_area} um2 on {args.layer})")
    return status


if __name__ == "__main__":
    sys.exit(main())

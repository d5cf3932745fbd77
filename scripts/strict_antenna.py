#!/usr/bin/env python3
"""Gates over the antenna limit on the stricter deck

Release 1.3's bar is no gate over the limit of 200 at either level, so a gate over 200 fails. The
grade of 200 to 220 stays in the listing: the sign-off tool's notes let a ratio up to 220 stand on
this deck, which release 1.2 and earlier took as their pass line.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0


def main():
    parser = argparse.ArgumentParser(description="Report the gates of a stricter antenna run by their worst ratio")
    parser.add_argument("report", help="KLayout report database of the run")
    parser.add_argument("--gds", default="", help="GDS that the run read, for the summary")
    parser.add_argument("--over", default="", help="file to list the gates over the limit in, by ratio, rule and "
                        "bounding box in microns, for the antenna ECO round")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"strict_antenna: FAIL, cannot read {args.report}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"strict_antenna: FAIL, {args.report} has no items section")
        return 1

    # Take each gate's worst cumulative ratio over the rules that flag it
    gates = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        shape = None
        ratio = None
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text.split(":", 1)[1].strip()
            elif text.startswith("[#sum_") and "float:" in text:
                number = float(text.split("float:")[1])
                ratio = number if ratio is None else max(ratio, number)
        if shape is None or ratio is None:
            print(f"strict_antenna: FAIL, item of {rule} without a shape or a cumulative ratio")
            return 1
        worst = gates.get(shape, (0.0, ""))
        if ratio > worst[0]:
            gates[shape] = (ratio, rule)

    # Report
    print(f"strict_antenna: {args.gds or args.report}: {len(items)} items on {len(gates)} gate shapes")
    for shape, (ratio, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        grade = "over 220" if ratio > STANDING else ("200 to 220" if ratio > LIMIT else "at most 200")
        print(f"  {ratio:8.1f}  {grade:11}  {rule:16} {shape}")
    if args.over:
        with open(args.over, "w") as listing:
            for shape, (ratio, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
                if ratio <= LIMIT:
                    continue
                points = [tuple(float(value) for value in point.split(","))
                          for point in shape.strip("()").split(";")]
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                listing.write(f"{ratio:.1f} {rule} {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    over = [ratio for ratio, rule in gates.values() if ratio > STANDING]
    listed = [ratio for ratio, rule in gates.values() if LIMIT < ratio <= STANDING]
    worst = max((ratio for ratio, rule in gates.values()), default=0.0)
    verdict = "FAIL" if over or listed else "PASS"
    print(f"strict_antenna: {verdict}, worst {worst:.1f}, {len(over)} gate shapes over {STANDING:g}, "
          f"{len(listed)} between {LIMIT:g} and {STANDING:g}, bar: none over {LIMIT:g}")
    return 1 if over or listed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Gates that the stricter antenna deck flags, one line each: rule, then the centre of the gate in microns.

The report must parse and list the deck's cumulative metal rules, as for the antenna-strict check, so that a deck
that stopped early gives no empty list. Every item must sit in the top cell and carry a polygon.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

NEEDED = ["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                                  "TopMetal1")]
POLYGON = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strict_antenna_points.py REPORT.lyrdb TOP OUT")
    report, top, out = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"strict_antenna_points: report {report} unreadable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"strict_antenna_points: report {report} has no categories or items section")
    names = {category.findtext("name") for category in categories.iter("category")}
    missing = [name for name in NEEDED if name not in names]
    if missing:
        sys.exit(f"strict_antenna_points: report {report} lacks the rules {', '.join(missing)}")

    lines = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip()
        if not rule or cell != top:
            sys.exit(f"strict_antenna_points: an item of {report} has rule '{rule}' in cell '{cell}'")
        points = None
        for value in item.iter("value"):
            found = POLYGON.match((value.text or "").strip())
            if found:
                points = [tuple(float(part) for part in pair.split(",")) for pair in found.group(1).split(";")]
        if not points:
            sys.exit(f"strict_antenna_points: an item of rule {rule} in {report} has no polygon")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lines.append(f"{rule} {(min(xs) + max(xs)) / 2:.3f} {(min(ys) + max(ys)) / 2:.3f}")

    with open(out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"strict_antenna_points: {len(lines)} flagged gates in {report}")


if __name__ == "__main__":
    main()

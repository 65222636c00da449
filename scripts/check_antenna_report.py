#!/usr/bin/env python3
"""Count the violations in a KLayout antenna report (.lyrdb) of the stricter antenna deck; fail on any.

The report must exist, parse, and list the deck's cumulative metal rules among its categories, so that a
deck that stopped early or a report of another deck is not taken for a clean one.
"""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

NEEDED = ["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                                  "TopMetal1")]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_antenna_report.py REPORT.lyrdb")
    report = sys.argv[1]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna-strict: FAIL, report {report} unreadable: {error}")
        sys.exit(1)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna-strict: FAIL, report {report} has no categories or items section")
        sys.exit(1)
    names = {category.findtext("name") for category in categories.iter("category")}
    missing = [name for name in NEEDED if name not in names]
    if missing:
        print(f"antenna-strict: FAIL, report {report} lacks the rules {', '.join(missing)}")
        sys.exit(1)
    counts = Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            print(f"antenna-strict: FAIL, an item of {report} names no rule")
            sys.exit(1)
        counts[category.strip("'")] += 1
    for name, count in sorted(counts.items()):
        print(f"{name}: {count}")
    if counts:
        print(f"antenna-strict: FAIL, {sum(counts.values())} violations of {len(counts)} rules in {report}")
        sys.exit(1)
    print(f"antenna-strict: PASS, 0 violations of {len(names)} rules in {report}")


if __name__ == "__main__":
    main()

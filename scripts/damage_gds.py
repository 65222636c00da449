#!/usr/bin/env python3
"""Copy a GDS with every instance of one cell, as a test case names it, removed from the top cell."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_gds.py GDS CASE OUT")
    source, case, out = sys.argv[1:]
    settings = {}
    with open(case) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                settings[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    if "remove_cell" not in settings or "top" not in settings:
        sys.exit(f"damage_gds: {case} names no remove_cell or top")
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(settings["top"])
    victim = layout.cell(settings["remove_cell"])
    if top is None or victim is None:
        sys.exit(f"damage_gds: {source} has no cell {settings['top']} or {settings['remove_cell']}")
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == victim.cell_index():
            instance.delete()
            removed += 1
    if removed == 0:
        sys.exit(f"damage_gds: {settings['top']} holds no instance of {settings['remove_cell']}")
    layout.write(out)
    print(f"damage_gds: {removed} instances of {settings['remove_cell']} removed into {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Outline at RTL freeze: a 4:3 die whose core holds the synthesis at the utilization target."""
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 4, "RM_IHPSG13_1P_512x64_c2_bm_bist": 4}


def settings():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    values = {}
    for key in ("target_utilization", "core_margin_x", "core_margin_y", "site_width", "row_height",
                "die_width_um", "die_height_um"):
        found = re.search(rf"^set {key} ([0-9.]+)$", text, re.M)
        if not found:
            raise SystemExit(f"derive_outline: flow/settings.tcl sets no {key}")
        values[key] = float(found.group(1))
    return values


def synthesis_area(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+_um2) ([0-9.]+)$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    for key in ("std_cell_area_um2", "scan_swap_area_um2"):
        if key not in figures:
            raise SystemExit(f"derive_outline: {key} missing from {path}")
    return figures["std_cell_area_um2"], figures["scan_swap_area_um2"]


def macro_area():
    lef_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    total = 0.0
    for name, count in MACROS.items():
        found = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", (lef_dir / f"{name}.lef").read_text())
        if not found:
            raise SystemExit(f"derive_outline: no SIZE in {name}.lef")
        total += count * float(found.group(1)) * float(found.group(2))
    return total


def main(units):
    s = settings()
    cells, scan = synthesis_area(units)
    macros = macro_area()
    core_target = (cells + scan + macros) / s["target_utilization"]

    # die 4u x 3u, core inset by the margins: (4u - 2mx)(3u - 2my) = core area
    mx, my = s["core_margin_x"], s["core_margin_y"]
    linear = 8.0 * my + 6.0 * mx
    unit = (linear + math.sqrt(linear * linear - 48.0 * (4.0 * mx * my - core_target))) / 24.0
    core_width = math.ceil((4.0 * unit - 2.0 * mx) / (2.0 * s["site_width"])) * 2.0 * s["site_width"]
    core_height = math.ceil((3.0 * unit - 2.0 * my) / s["row_height"]) * s["row_height"]
    die_width = core_width + 2.0 * mx
    die_height = core_height + 2.0 * my

    print(f"synthesized cell area        {cells:.1f} um2")
    print(f"scan swap area               {scan:.1f} um2")
    print(f"macro area                   {macros:.1f} um2")
    print(f"core area target             {core_target:.1f} um2 at {s['target_utilization']:.2f}")
    print(f"u                            {unit:.3f} um")
    print(f"core                         {core_width:.2f} x {core_height:.2f} um")
    print(f"die                          {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.1f} um2)")
    print(f"starting utilization         {(cells + scan + macros) / (core_width * core_height):.4f}")
    fixed_core = (s["die_width_um"] - 2.0 * mx) * (s["die_height_um"] - 2.0 * my)
    print(f"settings' outline            {s['die_width_um']:.2f} x {s['die_height_um']:.2f} um, "
          f"starting utilization {(cells + scan + macros) / fixed_core:.4f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: derive_outline.py SYNTH_UNITS")
    main(sys.argv[1])

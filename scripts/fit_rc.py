#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extraction of a routed block.

Reads the routed nets of a DEF and the same nets' totals from its SPEF, and solves
for the resistance and capacitance a micron of each layer by least squares over
the signal nets longer than --min-length. Prints set_layer_rc lines for flow/rc.tcl.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    lengths = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        totals = dict.fromkeys(LAYERS, 0.0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = segment.split()
            if not words or words[0] not in totals:
                continue
            body = re.sub(r"RECT\s*\([^)]*\)", "", segment.split(";")[0])
            points = []
            for group in re.finditer(r"\(([^)]*)\)", body):
                fields = group.group(1).split()
                if len(fields) < 2:
                    continue
                x = points[-1][0] if fields[0] == "*" else int(fields[0])
                y = points[-1][1] if fields[1] == "*" else int(fields[1])
                points.append((x, y))
            for first, second in zip(points, points[1:]):
                totals[words[0]] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
        lengths[name] = totals
    return lengths


def extracted_totals(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"\*(\d+) (\S+)", line)
            if match:
                names["*" + match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            capacitance[net] = float(fields[2])
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN")):
            section = None
        elif line.startswith("*END"):
            net = None
        elif net and section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=200.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitance, resistance = extracted_totals(args.spef_file)
    nets = [name for name in capacitance if name in lengths
            and sum(lengths[name].values()) > args.min_length
            and "clk" not in name and "clock" not in name]
    if len(nets) < 100:
        print(f"fit_rc: FAIL, only {len(nets)} nets longer than {args.min_length} um in both files")
        return 1

    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in nets])
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array([capacitance[name] for name in nets]), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, numpy.array([resistance[name] for name in nets]), rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        print("fit_rc: FAIL, a layer's fitted resistance or capacitance is not positive")
        return 1

    print(f"# {len(nets)} signal nets over {args.min_length:.0f} um; routed length by layer:",
          ", ".join(f"{layer} {total:.0f} um" for layer, total in zip(LAYERS, matrix.sum(axis=0))))
    for layer, res, cap in zip(LAYERS, res_fit, cap_fit):
        # set_layer_rc takes kohm and pF a micron
        print(f"set_layer_rc -layer {layer} -resistance {res / 1000:.5E} -capacitance {cap:.5E}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

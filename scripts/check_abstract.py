#!/usr/bin/env python3
"""Compare the Liberty abstract's port arcs with the routed block's timing at the same corner and mode."""

import argparse
import bisect
import re
import sys

# Every figure must agree within 0.05 ns, the hold uncertainty of both clocks in both modes, since a larger error
# could hide a hold miss at the top. The abstract's input checks are taken without the SDC's port load, which at
# the slow corner moves them by about 0.04 ns.
TOLERANCE_NS = 0.05

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"line {line}: not understood: {text[position:position + 40]!r}")
            return found
        position = match.end()
        comment, quoted, mark, _, word = match.groups()
        if quoted is not None:
            found.append(("word", quoted[1:-1], text.count("\n", 0, position) + 1))
        elif mark is not None:
            found.append(("mark", mark, text.count("\n", 0, position) + 1))
        elif word is not None:
            found.append(("word", word, text.count("\n", 0, position) + 1))


def parse_group(items, index, outermost=False):
    """Statements up to the closing brace: (attributes, groups, next index)."""
    attributes = {}
    groups = []
    while index < len(items):
        kind, value, line = items[index]
        if kind == "mark" and value == "}":
            if outermost:
                raise LibertyError(f"line {line}: '}}' outside any group")
            return attributes, groups, index + 1
        if kind != "word":
            raise LibertyError(f"line {line}: unexpected '{value}'")
        name = value
        follow = items[index + 1][1] if index + 1 < len(items) else None
        if follow == ":":
            words = []
            index += 2
            while index < len(items) and items[index][1] != ";":
                words.append(items[index][1])
                index += 1
            if index >= len(items):
                raise LibertyError(f"line {line}: attribute {name} has no ';'")
            attributes[name] = " ".join(words)
            index += 1
        elif follow == "(":
            arguments = []
            index += 2
            while index < len(items) and items[index][1] != ")":
                if items[index][1] != ",":
                    arguments.append(items[index][1])
                index += 1
            if index >= len(items):
                raise LibertyError(f"line {line}: {name}( is not closed")
            index += 1
            after = items[index][1] if index < len(items) else None
            if after == "{":
                inner, children, index = parse_group(items, index + 1)
                groups.append({"kind": name, "arguments": arguments, "attributes": inner, "groups": children})
            else:
                attributes.setdefault(name, []).append(arguments)
                if after == ";":
                    index += 1
        else:
            raise LibertyError(f"line {line}: statement {name} not understood")
    if outermost:
        return attributes, groups, index
    raise LibertyError("file ends inside a group")


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",") if value.strip()]


def read_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    attributes, groups, index = parse_group(items, 0, outermost=True)
    if index != len(items) or attributes or len(groups) != 1 or groups[0]["kind"] != "library":
        raise LibertyError("expected exactly one library group")
    library = groups[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell, found {len(cells)}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["arguments"][0]] = child
            elif child["kind"] == "bus":
                collect(child)

    collect(cells[0])
    return library["arguments"][0], pins


def table_value(table, load):
    values = [numbers(row[0]) for row in table["attributes"].get("values", [])]
    if len(values) != 1:
        raise LibertyError(f"{table['kind']} has {len(values)} value rows")
    values = values[0]
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise LibertyError(f"{table['kind']} has no index but {len(values)} values")
        return values[0]
    axis = numbers(table["attributes"]["index_1"][0][0])
    if len(axis) != len(values) or len(axis) < 2:
        raise LibertyError(f"{table['kind']} has {len(axis)} indices and {len(values)} values")
    upper = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    fraction = (load - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1] + fraction * (values[upper] - values[upper - 1])


def abstract_arcs(pin):
    arcs = {}
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "")
        related = timing["attributes"].get("related_pin", "")
        for table in timing["groups"]:
            arcs.setdefault((kind, related), {})[table["kind"]] = table
    return arcs


def read_figures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_abstract: {error}")
    header = {}
    figures = []
    loads = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] in ("corner", "mode") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        elif fields[0] in ("setup", "hold", "clock_to_output") and len(fields) == 6:
            figures.append(fields)
        else:
            sys.exit(f"check_abstract: {path}:{number}: line not understood: {line.strip()}")
    if set(header) != {"corner", "mode"}:
        sys.exit(f"check_abstract: {path} does not name its corner and mode")
    if not figures:
        sys.exit(f"check_abstract: {path} holds no figure")
    return header, figures, loads


HEADING = ["kind", "port", "related", "edge", "data", "abstract", "routed", "difference", "result"]


def compare(liberty_path, figures_path):
    header, figures, loads = read_figures(figures_path)
    try:
        library, pins = read_liberty(liberty_path)
    except (OSError, LibertyError) as error:
        sys.exit(f"check_abstract: {liberty_path}: {error}")
    label = f"{header['mode']}_{header['corner']}"
    print(f"{liberty_path} against {figures_path}: library {library}, mode {header['mode']}, corner {header['corner']}")
    if not library.endswith("_" + label):
        print(f"FAIL {liberty_path}: library {library} is not the {label} abstract")
        return 1, 1, [library]

    failed = []
    seen = {}
    results = []
    for kind, port, related, edge, transition, routed in figures:
        if kind == "clock_to_output":
            timing_type, table_kind = f"{edge}_edge", f"cell_{transition}"
        else:
            timing_type, table_kind = f"{kind}_{edge}", f"{transition}_constraint"
        row = [kind, port, related, edge, transition]
        if routed == "none":
            results.append(row + ["-", "-", "-", "FAIL no routed path"])
            failed.append(port)
            continue
        routed = float(routed)
        pin = pins.get(port)
        tables = abstract_arcs(pin).get((timing_type, related), {}) if pin else {}
        seen.setdefault(port, set()).add((timing_type, related))
        if table_kind not in tables:
            results.append(row + ["-", f"{routed:.4f}", "-", f"FAIL missing {timing_type} arc to {related}"])
            failed.append(port)
            continue
        load = 0.0
        if kind == "clock_to_output":
            if port not in loads:
                sys.exit(f"check_abstract: {figures_path} gives no load for {port}")
            # the top's timer adds the output pin's capacitance, the block's own wire, to its net's load
            load = loads[port] + float(pin["attributes"].get("capacitance", "0"))
        try:
            abstract = table_value(tables[table_kind], load)
        except LibertyError as error:
            sys.exit(f"check_abstract: {liberty_path}: pin {port}: {error}")
        difference = abstract - routed
        verdict = "ok" if abs(difference) <= TOLERANCE_NS else f"FAIL outside {TOLERANCE_NS:.3f} ns"
        results.append(row + [f"{abstract:.4f}", f"{routed:.4f}", f"{difference:+.4f}", verdict])
        if verdict != "ok":
            failed.append(port)

    # arcs of a checked port that the routed block does not have
    for port, kinds in seen.items():
        for timing_type, related in abstract_arcs(pins[port]) if port in pins else []:
            if (timing_type, related) not in kinds:
                results.append(["-", port, related, "-", "-", "-", "-", "-", f"FAIL {timing_type} arc not in the routed block"])
                failed.append(port)

    widths = [max(len(row[column]) for row in results + [HEADING]) for column in range(len(HEADING) - 1)]
    for row in [HEADING] + results:
        print(" ".join(f"{value:<{widths[column]}}" for column, value in enumerate(row[:-1])) + " " + row[-1])
    for row in results:
        if row[-1] != "ok":
            print(f"FAIL {row[1]} {row[0]} {row[2]} {row[3]} {row[4]}: {row[-1].removeprefix('FAIL ')}")
    return len(results), len([row for row in results if row[-1] != "ok"]), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="Liberty abstract and routed figures, in pairs")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        sys.exit("check_abstract: give the Liberty and the routed figures in pairs")

    print(f"generated by scripts/check_abstract.py, tolerance {TOLERANCE_NS:.3f} ns, times in ns")
    total = 0
    outside = 0
    ports = []
    for index in range(0, len(args.pairs), 2):
        count, failures, failed = compare(args.pairs[index], args.pairs[index + 1])
        total += count
        outside += failures
        for port in failed:
            if port not in ports:
                ports.append(port)
        print()
    if outside:
        print(f"check_abstract: FAIL, {outside} of {total} figures: {' '.join(ports)}")
        sys.exit(1)
    print(f"check_abstract: PASS, {total} figures within {TOLERANCE_NS:.3f} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import SCAN_DATA, Graph, Netlist, read_liberty  # noqa: E402


def plain(name):
    return name.lstrip("\\").rstrip()


def find_instance(graph, name):
    for index, (_, instance, _) in enumerate(graph.netlist.instances):
        if plain(instance) == plain(name):
            return index
    sys.exit(f"damage: no instance {name}")


def scan_predecessor(graph, index, pin):
    source, _, _ = graph.source(graph.netlist.instances[index][2].get(pin, ""))
    if not isinstance(source, int) or not graph.cell(source).is_scan_flop:
        return None
    return source


def reconnect(text, instance, pin, value):
    """text with pin of instance connected to value"""
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"damage: {instance} not found in the text")
    end = text.index(");", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"damage: {instance} has no pin {pin}")
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    cells = read_liberty(args.liberty, {cell for cell, _, _ in netlist.instances})
    graph = Graph(netlist, cells)
    text = open(args.netlist).read()

    for line in open(args.case):
        words = shlex.split(line, comments=True)
        if not words or words[0] == "expect":
            continue
        action = words[0]

        # scan input of the flop so many places before the end of a chain
        if action == "cut-scan":
            gate = find_instance(graph, words[1])
            flop = None
            for pin in graph.cell(gate).inputs:
                if flop is None:
                    flop = scan_predecessor(graph, gate, pin)
            for _ in range(int(words[2]) if flop is not None else 0):
                previous = scan_predecessor(graph, flop, SCAN_DATA)
                if previous is None:
                    break
                flop = previous
            if flop is None:
                sys.exit(f"damage: no scan flop before {words[1]}")
            name = netlist.instances[flop][1]
            text = reconnect(text, name, SCAN_DATA, "")
            print(f"damage: {SCAN_DATA} of {name} cut")

        # one pin tied to a constant
        elif action == "tie":
            index = find_instance(graph, words[1])
            name = netlist.instances[index][1]
            text = reconnect(text, name, words[2], f"1'b{words[3]}")
            print(f"damage: {words[2]} of {name} tied to {words[3]}")

        # the flop behind an output port never resets
        elif action == "unreset":
            source, _, _ = graph.source(words[1])
            cell = graph.cell(source) if isinstance(source, int) else None
            if not cell or not cell.ff or not cell.ff.get("clear"):
                sys.exit(f"damage: {words[1]} is not driven by a flop with a clear")
            pin = re.fullmatch(r"!\(?(\w+)\)?", cell.ff["clear"].replace(" ", "")).group(1)
            name = netlist.instances[source][1]
            text = reconnect(text, name, pin, "1'b1")
            print(f"damage: {pin} of {name} tied inactive")

        else:
            sys.exit(f"damage: unknown action {action}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()

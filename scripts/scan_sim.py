#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import SCAN_DATA, SCAN_ENABLE, Graph, Netlist, read_liberty  # noqa: E402

CHAIN_COUNT = 8  # fixed in tb/scan_shift_tb.cpp
SCAN_GATE = re.compile(r"(?:^|[.\\])u_scan_out_(\d+)$")


class Failure(Exception):
    pass


def clock_root(graph, net):
    """input port behind the clock tree and clock gates"""
    for _ in range(64):
        source, _, _ = graph.source(net)
        if not isinstance(source, int):
            return source
        cell = graph.cell(source)
        if not cell or not cell.gating:
            return None
        net = graph.netlist.instances[source][2].get(cell.gate_pins.get("clock"), "")
    return None


def trace_chains(graph):
    netlist = graph.netlist
    scan_flops = {index for index, (cell, _, _) in enumerate(netlist.instances)
                  if graph.cells.get(cell) and graph.cells[cell].is_scan_flop}
    if not scan_flops:
        raise Failure("no scan flop in the netlist")
    if len(netlist.port_bits("scan_in")) != CHAIN_COUNT or len(netlist.port_bits("scan_out")) != CHAIN_COUNT:
        raise Failure(f"scan_in and scan_out must have {CHAIN_COUNT} bits")
    chains = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        inverted = False
        flops = []
        while True:
            targets = []
            for index, pin, polarity in graph.reach(net, inverted):
                name = netlist.instances[index][1]
                if index in scan_flops and pin == SCAN_DATA or SCAN_GATE.search(name):
                    targets.append((index, polarity))
            where = f"after {netlist.instances[flops[-1]][1]}" if flops else "at its input"
            if not targets:
                raise Failure(f"chain {chain} breaks {where} ({len(flops)} flops)")
            if len(targets) > 1:
                names = ", ".join(netlist.instances[index][1] for index, _ in targets[:3])
                raise Failure(f"chain {chain} forks {where} into {names}")
            index, inverted = targets[0]
            name = netlist.instances[index][1]
            gate = SCAN_GATE.search(name)
            if gate:
                if int(gate.group(1)) != chain:
                    raise Failure(f"chain {chain} ends at {name}")
                if graph.source(f"scan_out[{chain}]")[0] != index:
                    raise Failure(f"chain {chain}: {name} does not drive scan_out[{chain}]")
                break
            if index in chained:
                raise Failure(f"chain {chain} loops back to {name}")
            chained.add(index)
            flops.append(index)
            net = netlist.instances[index][2].get("Q")
            if not net:
                raise Failure(f"chain {chain}: {name} has no Q net")
        if not flops:
            raise Failure(f"chain {chain} holds no flop")
        clocks = {clock_root(graph, netlist.instances[index][2].get("CLK", "")) for index in flops}
        if len(clocks) != 1 or None in clocks:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            raise Failure(f"chain {chain} is clocked from {names}")
        chains.append({"index": chain, "flops": flops, "inverted": inverted, "clock": clocks.pop()})

    loose = scan_flops - chained
    if loose:
        name = netlist.instances[min(loose)][1]
        raise Failure(f"{len(loose)} scan flops are on no chain, {name} among them")

    stray = []
    for index in sorted(scan_flops):
        source, _, inverted = graph.source(netlist.instances[index][2].get(SCAN_ENABLE, ""))
        if source != "scan_en" or inverted:
            stray.append(netlist.instances[index][1])
    if stray:
        raise Failure(f"{len(stray)} scan flops take {SCAN_ENABLE} from elsewhere than scan_en, {stray[0]} among them")
    return chains


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression in ("0", "1"):
        return "1'b" + expression
    return expression


def write_models(cells, used, path):
    lines = []
    for name in sorted(used):
        cell = cells.get(name)
        if cell is None:
            raise Failure(f"no library cell {name}")
        ports = [f"input {pin}" for pin in cell.inputs] + [f"output {pin}" for pin in cell.outputs]
        lines.append(f"module {name} ({', '.join(ports)});")
        if cell.gating:
            pins = cell.gate_pins
            if cell.gating != "latch_posedge_precontrol" or set(pins) != {"clock", "enable", "test", "out"}:
                raise Failure(f"no model for clock gate {name} ({cell.gating})")
            lines += [
                "  reg enable;",
                f"  always_latch if (!{pins['clock']}) enable = {pins['enable']} | {pins['test']};",
                f"  assign {pins['out']} = {pins['clock']} & enable;",
            ]
        elif cell.ff:
            ff = cell.ff
            clock = ff["clocked_on"]
            if not re.fullmatch(r"\w+", clock or ""):
                raise Failure(f"no model for flop {name} clocked on {clock}")
            events = [f"posedge {clock}"]
            body = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if ff[kind]:
                    match = re.fullmatch(r"!\(?(\w+)\)?", ff[kind].replace(" ", ""))
                    if not match:
                        raise Failure(f"no model for {kind} {ff[kind]} of {name}")
                    events.append(f"negedge {match.group(1)}")
                    body.append(f"if (!{match.group(1)}) IQ <= {value}; else")
            lines.append("  reg IQ;")
            lines.append(f"  always @({' or '.join(events)}) {' '.join(body)} IQ <= {verilog_expression(ff['next_state'])};")
            lines.append("  wire IQN = ~IQ;")
            for pin in cell.outputs:
                lines.append(f"  assign {pin} = {verilog_expression(cell.function[pin])};")
        elif cell.latch:
            raise Failure(f"no model for latch {name}")
        else:
            for pin in cell.outputs:
                if pin not in cell.function:
                    raise Failure(f"no function for {name}.{pin}")
                lines.append(f"  assign {pin} = {verilog_expression(cell.function[pin])};")
        lines.append("endmodule")
        lines.append("")
    open(path, "w").write("\n".join(lines))


def macro_files(macros, directory):
    files = []
    for macro in sorted(macros):
        path = os.path.join(directory, macro + ".v")
        if not os.path.exists(path):
            raise Failure(f"no model {path}")
        files.append(path)
        for module in set(re.findall(r"^\s*(SRAM_\w+)\s*#", open(path).read(), flags=re.M)):
            for candidate in sorted(os.listdir(directory)):
                if re.search(r"^\s*module\s+" + module + r"\b", open(os.path.join(directory, candidate)).read(), flags=re.M):
                    files.append(os.path.join(directory, candidate))
                    break
            else:
                raise Failure(f"no model of {module}")
    return list(dict.fromkeys(files))


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler jobs below verilator go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, log in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", required=True, help="folder of the memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    start = time.time()

    for path in (args.netlist, args.liberty, args.bench):
        if not os.path.exists(path):
            raise Failure(f"missing {path}")
    if not shutil.which(args.verilator):
        raise Failure(f"{args.verilator} not found")

    netlist = Netlist(args.netlist)
    used = {cell for cell, _, _ in netlist.instances}
    macros = {cell for cell in used if cell.startswith("RM_IHPSG13")}
    cells = read_liberty(args.liberty, used - macros)
    graph = Graph(netlist, cells)
    chains = trace_chains(graph)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<6} {'length':>6}  {'first':<44} last\n")
        for chain in chains:
            names = [netlist.instances[index][1] for index in chain["flops"]]
            handle.write(f"{chain['index']:<6} {chain['clock']:<6} {len(names):>6}  {names[0]:<44} {names[-1]}\n")
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"scan-sim: {len(netlist.instances)} instances, chain lengths {lengths}", flush=True)

    models = os.path.join(args.out, "cells.v")
    write_models(cells, used - macros, models)
    build = os.path.join(args.out, "obj")
    command = [args.verilator, "--cc", "--exe", "--build", "-j", str(args.jobs), "--top-module", netlist.top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "+define+FUNCTIONAL", "--no-timing",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O0", "--Mdir", build,
               "-o", "scan_shift", os.path.abspath(models), *macro_files(macros, args.macros),
               os.path.abspath(args.netlist), os.path.abspath(args.bench)]
    binary = os.path.join(build, "scan_shift")
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(args.out, "verilator.log")
    if run(command, log, args.timeout) != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        raise Failure(f"verilator failed, log in {log}")
    built = time.time()

    inverted = "".join("1" if chain["inverted"] else "0" for chain in chains)
    log = os.path.join(args.out, "shift.log")
    code = run([binary, f"+seed={args.seed}", f"+inverted={inverted}",
                *[f"+length{chain['index']}={len(chain['flops'])}" for chain in chains]],
               log, args.timeout)
    output = open(log).read()
    print(output.rstrip())
    summary = re.search(r"^shift: (\d+) clocks, (\d+) mismatches", output, flags=re.M)
    if code != 0 or not summary:
        raise Failure(f"bench ended with code {code}")
    if int(summary.group(2)):
        raise Failure(f"{summary.group(2)} mismatches on scan_out, log in {log}")
    print(f"scan-sim: PASS {len(chains)} chains of {lengths} flops, {summary.group(1)} clocks, "
          f"build {built - start:.0f} s, run {time.time() - built:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan-sim: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"scan-sim: FAIL {type(error).__name__}: {error}")
        sys.exit(1)

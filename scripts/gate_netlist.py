import re
from collections import defaultdict

SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.ff = None
        self.latch = False
        self.gating = None
        self.gate_pins = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def transfer(self):
        """(input, inverted) for a buffer or an inverter, else None"""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.ff or self.gating:
            return None
        pin = self.inputs[0]
        function = self.function.get(self.outputs[0], "").replace(" ", "")
        if function in (pin, f"({pin})"):
            return pin, False
        if function in (f"!{pin}", f"!({pin})"):
            return pin, True
        return None

    @property
    def is_scan_flop(self):
        return self.ff is not None and SCAN_DATA in self.direction and SCAN_ENABLE in self.direction


def _blocks(text, start, keyword):
    """name and body of every keyword (name) { ... } group directly inside text[start:]"""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), match.end(), index
        position = index


def _attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def _top_level(body):
    """body text without nested groups"""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def read_liberty(path, wanted):
    text = open(path).read()
    cells = {}
    for name, begin, end in _blocks(text, 0, "cell"):
        if name not in wanted:
            continue
        cell = Cell(name)
        body = text[begin:end]
        # the test_cell group repeats the flop without its scan mux
        for _, test_begin, test_end in _blocks(body, 0, "test_cell"):
            body = body[:test_begin] + " " * (test_end - test_begin - 1) + body[test_end - 1:]
        cell.gating = _attribute(_top_level(body), "clock_gating_integrated_cell")
        for pin, pin_begin, pin_end in _blocks(body, 0, "pin"):
            pin_body = _top_level(body[pin_begin:pin_end])
            direction = _attribute(pin_body, "direction")
            if direction in ("input", "output"):
                cell.direction[pin] = direction
            function = _attribute(pin_body, "function") or _attribute(pin_body, "state_function")
            if function:
                cell.function[pin] = function
            for role in ("clock", "enable", "test", "out"):
                if _attribute(pin_body, f"clock_gate_{role}_pin") == "true":
                    cell.gate_pins[role] = pin
        for _, ff_begin, ff_end in _blocks(body, 0, "ff"):
            ff_body = body[ff_begin:ff_end]
            cell.ff = {key: _attribute(ff_body, key) for key in ("next_state", "clocked_on", "clear", "preset")}
        for _ in _blocks(body, 0, "latch"):
            cell.latch = True
        cells[name] = cell
    return cells


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        self.top = header.group(1)
        self.ports = {}
        self.width = {}
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                self.ports[name] = direction
                self.width[name] = (int(msb), int(lsb)) if msb else None
        self.instances = []
        self.assigns = []
        body = text[header.end():]
        for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
            self.assigns.append((net_name(left), net_name(right)))
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, flags=re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
            self.instances.append((cell, name.rstrip(), connections))

    def is_input(self, net):
        port = net if net.startswith("\\") else net.split("[")[0]
        return self.ports.get(port) == "input"

    def port_bits(self, name):
        if self.width.get(name) is None:
            return [name]
        msb, lsb = self.width[name]
        return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def net_name(text):
    text = text.strip()
    return text[:-1].rstrip() if text.endswith(" ") else text


class Graph:
    """drivers and loads of every net, with cell functions from the library"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        self.by_name = {}
        for index, (cell, name, connections) in enumerate(netlist.instances):
            self.by_name[name] = index
            info = cells.get(cell)
            for pin, net in connections.items():
                if not net:
                    continue
                direction = info.direction.get(pin) if info else None
                if direction == "output":
                    self.driver[net] = (index, pin)
                elif direction == "input":
                    self.loads[net].append((index, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def cell(self, index):
        return self.cells.get(self.netlist.instances[index][0])

    def reach(self, net, inverted=False):
        """loads behind buffers and inverters: (instance, pin, inverted)"""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index == "assign":
                    stack.append((pin, inverted))
                    continue
                cell = self.cell(index)
                transfer = cell.transfer() if cell else None
                if transfer:
                    output = self.netlist.instances[index][2].get(cell.outputs[0])
                    if output:
                        stack.append((output, inverted ^ transfer[1]))
                    continue
                found.append((index, pin, inverted))
        return found

    def source(self, net):
        """first driver that is neither a buffer nor an inverter: (instance or port, pin, inverted)"""
        inverted = False
        for _ in range(10000):
            if self.netlist.is_input(net):
                return net, None, inverted
            driver = self.driver.get(net)
            if driver is None:
                return None, None, inverted
            index, pin = driver
            if index == "assign":
                net = pin
                continue
            cell = self.cell(index)
            transfer = cell.transfer() if cell else None
            if not transfer:
                return index, pin, inverted
            inverted ^= transfer[1]
            net = self.netlist.instances[index][2].get(transfer[0], "")
        return None, None, inverted

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_coverage.py
# Stuck-at coverage of a level's scan logic
# -----------------------------------------------------------------------------
"""The faults, the test and the classes are those of the specification,
section 12.2 (Cells outside the chains). Values are three-valued (0, 1, X)
alike in the fault simulator and in the SAT proofs, so a pattern that a proof
finds is confirmed by simulation before its faults count as detected."""

import argparse
import array
import collections
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time

from netlist_text import plain, read_text

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
INSTANCE = re.compile(r"(\\\S+\s|\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;$", flags=re.S)
PIN = re.compile(r"\.(\\\S+\s|\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);$", flags=re.S)
CONSTANT = re.compile(r"(\d*)'[bB]([01xXzZ_]+)$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")


def fail(message):
    print(f"scan_coverage: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.storage = None
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate_pins = {}

    @property
    def scan(self):
        return self.storage == "ff" and {"SE", "SI"} <= expression_inputs(self.next_state)


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Liberty binds XOR tighter than AND
    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            other = primary()
            node = ("or", ("and", node, ("not", other)), ("and", ("not", node), other))
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def expression_inputs(tree):
    if tree is None:
        return set()
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= expression_inputs(child)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1:]]
    return int(all(results)) if kind == "and" else int(any(results))


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell" and depth == 1:
                    cell = Cell(name) if name in wanted else None
                    cell_depth = depth + 1
                elif cell is not None and kind in ("pin", "bus") and depth == cell_depth:
                    pin = name.strip()
                    pin_depth = depth + 1
                elif cell is not None and depth == cell_depth:
                    if kind in ("ff", "latch"):
                        cell.storage = kind
                        cell.state = [part.strip() for part in name.split(",")]
                    elif kind in ("statetable", "memory"):
                        cell.storage = cell.storage or kind
            elif cell is not None and depth >= cell_depth:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "direction" and pin is not None and depth == pin_depth:
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key == "function" and pin is not None and depth == pin_depth:
                        cell.outputs[pin] = value
                    elif key.startswith("clock_gate_") and pin is not None and depth == pin_depth:
                        cell.gate_pins[key] = pin
                    elif key == "clock_gating_integrated_cell":
                        cell.storage = "clock_gate"
                    elif key == "next_state":
                        cell.next_state = parse_expression(value)
                    elif key == "clocked_on":
                        cell.clocked_on = value.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                for output, function in list(cell.outputs.items()):
                    if function is not None and cell.storage is None:
                        cell.outputs[output] = parse_expression(function)
                cells[cell.name] = cell
                cell = None


def load_cells(lib_dir, names):
    cells = {}
    kit = collections.defaultdict(set)
    macros = set()
    for name in names:
        found = re.match(r".*_ASAP7_75t_(SL|L|R)$", name)
        if found:
            kit[found.group(1)].add(name)
        else:
            macros.add(name)
    for suffix, wanted in sorted(kit.items()):
        for family in KIT_FAMILIES:
            for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{THRESHOLDS[suffix]}_TT_*.lib*"))):
                read_liberty(path, wanted, cells)
    for name in macros:
        path = os.path.join(lib_dir, f"{name}.lib")
        if os.path.exists(path):
            read_liberty(path, {name}, cells)
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = read_text(path)
        modules = re.findall(r"\bmodule\s+(\\\S+\s|\w+)", text)
        if len(modules) != 1:
            fail(f"{path}: holds {len(modules)} modules, a flat netlist of one is needed")
        self.name = plain(modules[0])
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        body = text[text.index(";", text.index(modules[0])) + 1:]
        for found in STATEMENT.finditer(body):
            self.read_statement(found.group(0).strip())

    def read_statement(self, text):
        declared = DECLARATION.match(text)
        if declared:
            kind, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                bits = [name]
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                    step = 1 if int(low) <= int(high) else -1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) - step, -step)]
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
            return
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", text, flags=re.S)
        if assign:
            left, right = self.bits(assign.group(1)), self.bits(assign.group(2))
            self.assigns += list(zip(left, right))
            return
        instance = INSTANCE.match(text)
        if not instance or instance.group(1) in ("endmodule",):
            return
        cell, name = plain(instance.group(1)), plain(instance.group(2))
        pins = {}
        for pin, net in PIN.findall(instance.group(3)):
            bits = self.bits(net)
            if bits:
                pins[plain(pin)] = bits
        self.instances.append((cell, name, pins))

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", text.strip("{} ")):
                bits += self.bits(part)
            return bits
        constant = CONSTANT.match(text)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1) or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit.lower()}" for digit in digits]
        if text.startswith("\\"):
            return [plain(text)]
        part = re.match(r"(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", text)
        if part:
            name, high, low = part.group(1), int(part.group(2)), part.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            low = int(low)
            step = 1 if low <= high else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        if text in self.ranges:
            high, low = self.ranges[text]
            step = 1 if low <= high else -1
            return [f"{text}[{index}]" for index in range(high, low - step, -step)]
        return [text]


def read_ports(path, module):
    """Input and output pins of a block kept as a box, from its own netlist"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    directions = {}
    for statement in STATEMENT.finditer(text[start.end():end]):
        declared = DECLARATION.match(statement.group(0).strip())
        if declared and declared.group(1) in ("input", "output"):
            for name in declared.group(5).split(","):
                if plain(name):
                    directions[plain(name)] = declared.group(1)
    return directions


# -----------------------------------------------------------------------------
# Test model
# -----------------------------------------------------------------------------
# Node operations; the order is the code that the fault simulator reads
OPERATIONS = ("input", "zero", "one", "unknown", "and", "or", "not", "buffer")
INPUT, ZERO, ONE, UNKNOWN, AND, OR, NOT, BUFFER = range(len(OPERATIONS))

# Fault classes
DETECTED, CHAIN, UNTESTABLE, EXCLUDED, UNDETECTED = ("detected", "chain", "untestable", "excluded",
                                                     "undetected")


class Fault:
    __slots__ = ("instance", "cell", "pin", "value", "nodes", "status", "reason")

    def __init__(self, instance, cell, pin, value):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.value = value
        self.nodes = None
        self.status = None
        self.reason = None

    def classify(self, status, reason):
        self.status = status
        self.reason = reason

    def __str__(self):
        return f"{self.instance}/{self.pin} stuck-at-{self.value} ({self.cell})"


class Model:
    def __init__(self):
        self.operation = []
        self.fanin = []
        self.observed = []
        self.sinks = []

    def add(self, operation, inputs=()):
        self.operation.append(operation)
        self.fanin.append(list(inputs))
        return len(self.operation) - 1

    def expression(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.add(ONE if tree[1] else ZERO)
        children = [self.expression(child, pins) for child in tree[1:]]
        if kind == "not":
            return self.add(NOT, children)
        return self.add(AND if kind == "and" else OR, children)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", cell)


def single_input(cell):
    """Polarity of a one-input, one-output cell (buffer 0, inverter 1), else None"""
    if cell.storage or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    tree = next(iter(cell.outputs.values()))
    if tree is None:
        return None
    pin = cell.inputs[0]
    if evaluate(tree, {pin: 0}) == 0 and evaluate(tree, {pin: 1}) == 1:
        return 0
    if evaluate(tree, {pin: 0}) == 1 and evaluate(tree, {pin: 1}) == 0:
        return 1
    return None


class Design:
    def __init__(self, netlist, cells, args):
        self.netlist = netlist
        self.cells = cells
        self.args = args
        self.boxes = {}
        for entry in args.box:
            module, path = entry.split("=", 1)
            self.boxes[module] = read_ports(path, module)
        self.held = {}
        for entry in args.hold:
            port, value = entry.split("=")
            self.held[port] = int(value)
        self.outside_allowed = set(args.outside)
        self.faults = []
        self.excluded_cells = collections.Counter()
        self.unlisted = collections.Counter()

        self.classify_instances()
        self.find_drivers()
        self.trace_clocks()
        self.trace_shift_paths()
        self.build()

    # Instances by kind
    def classify_instances(self):
        self.kind = {}
        unknown = collections.Counter()
        for cell_name, name, pins in self.netlist.instances:
            cell = self.cells.get(cell_name)
            if cell is None:
                if cell_name in self.boxes:
                    self.kind[name] = "box"
                elif not pins:
                    self.kind[name] = "physical"
                else:
                    unknown[cell_name] += 1
                continue
            if cell.storage is None:
                if any(function is None for function in cell.outputs.values()):
                    unknown[cell_name] += 1
                self.kind[name] = "logic"
            elif cell.storage == "ff" and cell.scan:
                self.kind[name] = "scan"
            elif cell.storage == "clock_gate":
                self.kind[name] = "gate"
            else:
                self.kind[name] = "outside"
                self.excluded_cells[base_name(cell_name)] += 1
                if base_name(cell_name) not in self.outside_allowed:
                    self.unlisted[base_name(cell_name)] += 1
        if unknown:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
            fail(f"no Liberty function for the cells {listed}")

    def pin_direction(self, cell_name, pin):
        cell = self.cells.get(cell_name)
        if cell is not None:
            if pin in cell.outputs:
                return "output"
            if pin in cell.inputs:
                return "input"
            return None
        ports = self.boxes.get(cell_name, {})
        return ports.get(pin)

    # Driver and readers of every net
    def find_drivers(self):
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port, None)
        for cell_name, name, pins in self.netlist.instances:
            for pin, bits in pins.items():
                direction = self.pin_direction(cell_name, pin)
                for index, net in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = ("cell", name, label)
                    elif direction == "input":
                        self.readers[net].append((name, label))
        self.instance = {name: (cell_name, pins) for cell_name, name, pins in self.netlist.instances}
        self.alias = {}
        for left, right in self.netlist.assigns:
            self.alias[left] = right
            self.readers[right].append(("assign", left))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {net}")
        return net

    def pin_net(self, name, pin):
        cell_name, pins = self.instance[name]
        bits = pins.get(pin)
        return self.resolve(bits[0]) if bits else None

    # Clock paths of the scan flops and clock gates
    def trace_clocks(self):
        self.clock_cells = set()
        self.domain = {}
        self.gating = {}
        self.falling = {}
        for cell_name, name, pins in self.netlist.instances:
            if self.kind.get(name) not in ("scan", "gate"):
                continue
            cell = self.cells[cell_name]
            clock_pin = cell.gate_pins.get("clock_gate_clock_pin", "CLK")
            inverted = cell.clocked_on is not None and cell.clocked_on.startswith("!")
            net = self.pin_net(name, clock_pin)
            gates = []
            while True:
                if net is None or net not in self.driver:
                    fail(f"the clock of {name} is not driven")
                kind, driver, pin = self.driver[net]
                if kind == "port":
                    break
                driver_cell = self.cells.get(self.instance[driver][0])
                if self.kind.get(driver) == "gate":
                    gates.append(driver)
                    self.clock_cells.add(driver)
                    net = self.pin_net(driver, driver_cell.gate_pins.get("clock_gate_clock_pin", "CLK"))
                    continue
                polarity = single_input(driver_cell) if driver_cell else None
                if polarity is None:
                    fail(f"the clock of {name} passes through {driver} ({driver_cell.name if driver_cell else '?'}), "
                         f"which is no buffer, inverter or clock gate")
                inverted ^= bool(polarity)
                self.clock_cells.add(driver)
                net = self.pin_net(driver, driver_cell.inputs[0])
            self.domain[name] = net
            self.gating[name] = gates
            self.falling[name] = inverted
        self.clock_ports = set(self.domain.values())

    # Shift paths: buffers and inverters ahead of SI pins, scan outputs and box scan inputs,
    # and the scan enable tree ahead of the SE pins
    def trace_back(self, net, through_polarity=0):
        found = []
        while net is not None and net in self.driver:
            kind, driver, pin = self.driver[net]
            if kind != "cell" or self.kind.get(driver) != "logic":
                break
            driver_cell = self.cells[self.instance[driver][0]]
            polarity = single_input(driver_cell)
            if polarity is None:
                break
            found.append((driver, through_polarity))
            through_polarity ^= polarity
            net = self.pin_net(driver, driver_cell.inputs[0])
        return found

    def trace_shift_paths(self):
        self.shift_cells = set()
        self.enable_cells = {}
        starts = [self.resolve(port) for port in self.netlist.outputs if port.startswith("scan_out")]
        for cell_name, name, pins in self.netlist.instances:
            kind = self.kind.get(name)
            if kind == "scan":
                starts.append(self.pin_net(name, "SI"))
                for driver, through in self.trace_back(self.pin_net(name, "SE")):
                    self.enable_cells[driver] = through
            elif kind == "box":
                for pin, bits in pins.items():
                    if pin == "scan_in":
                        starts += [self.resolve(bit) for bit in bits]
        for net in starts:
            self.shift_cells.update(driver for driver, through in self.trace_back(net))

    # Nodes of the capture frame
    def build(self):
        model = self.model = Model()
        self.net_node = {}
        self.branches = []
        flops = {}
        enables = {}

        def branch(net):
            node = model.add(BUFFER, [None])
            self.branches.append((node, net))
            return node

        def source(net, operation):
            self.net_node[net] = model.add(operation)
            return self.net_node[net]

        for port in self.netlist.inputs:
            if port in self.held:
                source(port, ONE if self.held[port] else ZERO)
            elif port in self.clock_ports:
                source(port, ZERO)
            else:
                source(port, INPUT)

        self.pin_node = {}
        for cell_name, name, pins in self.netlist.instances:
            kind = self.kind.get(name)
            cell = self.cells.get(cell_name)
            nets = {pin: [self.resolve(bit) for bit in bits] for pin, bits in pins.items()}
            if kind == "logic":
                inputs = {pin: branch(nets[pin][0]) for pin in cell.inputs if pin in nets}
                for pin in cell.inputs:
                    if pin not in inputs:
                        inputs[pin] = model.add(UNKNOWN)
                for pin, tree in cell.outputs.items():
                    if pin in nets:
                        root = model.expression(tree, inputs)
                        if root in inputs.values() or model.operation[root] in (ZERO, ONE):
                            root = model.add(BUFFER, [root])
                        self.net_node[nets[pin][0]] = root
                        self.pin_node[(name, pin)] = root
                for pin, node in inputs.items():
                    self.pin_node[(name, pin)] = node
            elif kind == "scan":
                inputs = {}
                for pin in expression_inputs(cell.next_state):
                    inputs[pin] = branch(nets[pin][0]) if pin in nets else model.add(UNKNOWN)
                    self.pin_node[(name, pin)] = inputs[pin]
                state = model.add(INPUT)
                first, second = cell.state
                for pin, tree in cell.outputs.items():
                    polarity = evaluate(parse_expression(tree), {first: 1, second: 0}) == 0
                    if pin in nets:
                        node = model.add(NOT if polarity else BUFFER, [state])
                        self.net_node[nets[pin][0]] = node
                        self.pin_node[(name, pin)] = node
                flops[name] = (model.expression(cell.next_state, inputs), state)
            elif kind == "gate":
                enable = [branch(nets[pin][0]) if pin in nets else model.add(UNKNOWN)
                          for pin in (cell.gate_pins["clock_gate_enable_pin"], cell.gate_pins["clock_gate_test_pin"])]
                for pin, node in zip((cell.gate_pins["clock_gate_enable_pin"], cell.gate_pins["clock_gate_test_pin"]), enable):
                    self.pin_node[(name, pin)] = node
                enables[name] = model.add(OR, enable)
                for pin in cell.outputs:
                    if pin in nets:
                        source(nets[pin][0], ZERO)
            elif kind in ("outside", "box"):
                # Cells outside the chains give unknown values and observe
                # nothing; a box's outputs are set and its inputs observed
                output_value = UNKNOWN if kind == "outside" else INPUT
                input_list = model.sinks if kind == "outside" else model.observed
                for pin, bits in nets.items():
                    direction = self.pin_direction(cell_name, pin)
                    for net in bits:
                        if direction == "output":
                            source(net, output_value)
                        elif direction == "input":
                            input_list.append(branch(net))

        for port in self.netlist.outputs:
            model.observed.append(branch(self.resolve(port)))

        # Nets without a driver float
        constants = {"'0": ZERO, "'1": ONE}
        for node, net in self.branches:
            if net not in self.net_node:
                self.net_node[net] = model.add(constants.get(net, UNKNOWN))
            model.fanin[node] = [self.net_node[net]]

        self.order_nodes()

        # Captures: the clock gates ahead of a flop hold their enables from before the edge
        self.capture = {}
        self.captured_nodes = {}
        for name, (next_state, state) in flops.items():
            next_state, state = self.renumber[next_state], self.renumber[state]
            gates = [self.renumber[enables[gate]] for gate in self.gating[name]]
            self.capture[name] = (next_state, state, gates)
            if not self.falling[name]:
                self.captured_nodes[name] = self.captured(next_state, state, gates)
                model.observed.append(self.captured_nodes[name])
        self.second_frames()

    def captured(self, next_state, state, gates):
        model = self.model
        if not gates:
            return next_state
        enable = gates[0] if len(gates) == 1 else model.add(AND, gates)
        return model.add(OR, [model.add(AND, [enable, next_state]),
                              model.add(AND, [model.add(NOT, [enable]), state])])

    def order_nodes(self):
        model = self.model
        count = len(model.operation)
        fanout = [[] for _ in range(count)]
        waiting = [len(inputs) for inputs in model.fanin]
        for node, inputs in enumerate(model.fanin):
            for source_node in inputs:
                fanout[source_node].append(node)
        ready = [node for node in range(count) if waiting[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for target in fanout[node]:
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(order) != count:
            fail(f"the logic between the scan flops holds a loop ({count - len(order)} nodes)")
        self.renumber = [0] * count
        for position, node in enumerate(order):
            self.renumber[node] = position
        model.operation = [model.operation[node] for node in order]
        model.fanin = [[self.renumber[source_node] for source_node in model.fanin[node]] for node in order]
        model.observed = [self.renumber[node] for node in model.observed]
        model.sinks = [self.renumber[node] for node in model.sinks]
        self.net_node = {net: self.renumber[node] for net, node in self.net_node.items()}
        self.pin_node = {key: self.renumber[node] for key, node in self.pin_node.items()}

    # Falling-edge flops see the values that the rising-edge flops of their domain took
    def second_frames(self):
        model = self.model
        self.copies = collections.defaultdict(list)
        self.second_frame_nodes = 0
        domains = sorted({self.domain[name] for name in self.capture if self.falling[name]})
        for domain in domains:
            updated = {}
            for name, (next_state, state, gates) in self.capture.items():
                if self.domain[name] == domain and not self.falling[name]:
                    updated[state] = self.captured_nodes[name]
            falling = [name for name in self.capture if self.domain[name] == domain and self.falling[name]]
            cone = set()
            stack = [self.capture[name][0] for name in falling]
            while stack:
                node = stack.pop()
                if node in cone:
                    continue
                cone.add(node)
                stack.extend(model.fanin[node])
            mapped = {}
            for node in sorted(cone):
                if node in updated:
                    mapped[node] = updated[node]
                    continue
                inputs = [mapped.get(source_node, source_node) for source_node in model.fanin[node]]
                if inputs != model.fanin[node]:
                    mapped[node] = model.add(model.operation[node], inputs)
                    self.copies[node].append(mapped[node])
                    self.second_frame_nodes += 1
            for name in falling:
                next_state, state, gates = self.capture[name]
                model.observed.append(self.captured(mapped.get(next_state, next_state), state, gates))

    # Faults on every connected signal pin
    def fault_list(self):
        for cell_name, name, pins in self.netlist.instances:
            kind = self.kind.get(name)
            if kind in (None, "physical", "box"):
                continue
            cell = self.cells[cell_name]
            for pin, bits in pins.items():
                direction = self.pin_direction(cell_name, pin)
                if direction is None:
                    continue
                for index in range(len(bits)):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    for value in (0, 1):
                        fault = Fault(name, base_name(cell_name), label, value)
                        self.faults.append(fault)
                        self.place(fault, kind, cell, pin, direction)

    def place(self, fault, kind, cell, pin, direction):
        name, value = fault.instance, fault.value
        if kind == "outside":
            fault.classify(EXCLUDED, "pin of a cell outside the chains")
            return
        if kind == "gate":
            if name not in self.clock_cells:
                fault.classify(EXCLUDED, "clock gate of cells outside the chains only")
            elif pin in (cell.gate_pins.get("clock_gate_clock_pin"), cell.gate_pins.get("clock_gate_out_pin")):
                fault.classify(CHAIN, "clock path")
            else:
                fault.nodes = [self.pin_node[(name, pin)]]
            return
        if kind == "scan":
            if pin == "SE" and value == 0:
                fault.classify(CHAIN, "scan enable")
            elif pin in ("SI", "CLK") or direction == "output":
                fault.classify(CHAIN, "shift path" if pin != "CLK" else "clock path")
            else:
                fault.nodes = [self.pin_node[(name, pin)]]
            return
        if name in self.clock_cells:
            fault.classify(CHAIN, "clock path")
            return
        if name in self.shift_cells:
            fault.classify(CHAIN, "shift path")
            return
        if name in self.enable_cells:
            # The pin's value while shifting; the opposite stuck value stops the shift
            shifting = 1 ^ self.enable_cells[name]
            if direction == "input":
                shifting ^= single_input(cell)
            if value != shifting:
                fault.classify(CHAIN, "scan enable")
                return
        fault.nodes = [self.pin_node[(name, pin)]]

    # Faults that the structure alone decides
    def structure(self):
        model = self.model
        count = len(model.operation)
        fanout = [[] for _ in range(count)]
        for node, inputs in enumerate(model.fanin):
            for source_node in inputs:
                fanout[source_node].append(node)

        def backward(starts):
            reached = bytearray(count)
            stack = list(starts)
            while stack:
                node = stack.pop()
                if reached[node]:
                    continue
                reached[node] = 1
                stack.extend(model.fanin[node])
            return reached

        observable = backward(model.observed)
        feeds_outside = backward(model.sinks)
        self.fanout = fanout
        self.observable = observable
        known = self.reachable_values(unknown_free=False)
        free = self.reachable_values(unknown_free=True)

        for fault in self.faults:
            if fault.status is not None:
                continue
            fault.nodes = fault.nodes + [copy for node in fault.nodes for copy in self.copies.get(node, ())]
            if not any(observable[node] for node in fault.nodes):
                if any(feeds_outside[node] for node in fault.nodes):
                    fault.classify(EXCLUDED, "feeds cells outside the chains only")
                else:
                    fault.classify(UNTESTABLE, "reaches no observed point")
                continue
            for values, status in ((free, UNTESTABLE), (known, EXCLUDED)):
                can, sensitized = values
                if not any(can[1 - fault.value][node] for node in fault.nodes):
                    fault.classify(status, "never set" if status == UNTESTABLE
                                   else "set only through cells outside the chains")
                elif not any(sensitized[node] for node in fault.nodes):
                    fault.classify(status, "never observed" if status == UNTESTABLE
                                   else "observed only through cells outside the chains")
                if fault.status is not None:
                    break

    def reachable_values(self, unknown_free):
        """Values each node can take, and the nodes whose change can reach an observed point
        with every other gate input at a value that lets it pass"""
        model = self.model
        count = len(model.operation)
        can = (bytearray(count), bytearray(count))
        for node in range(count):
            operation = model.operation[node]
            inputs = model.fanin[node]
            if operation == INPUT or (operation == UNKNOWN and unknown_free):
                can[0][node] = can[1][node] = 1
            elif operation in (ZERO, ONE):
                can[operation == ONE][node] = 1
            elif operation in (BUFFER, NOT):
                flip = operation == NOT
                can[0][node] = can[flip][inputs[0]]
                can[1][node] = can[1 - flip][inputs[0]]
            elif operation in (AND, OR):
                dominant = 0 if operation == AND else 1
                can[dominant][node] = any(can[dominant][source_node] for source_node in inputs)
                can[1 - dominant][node] = all(can[1 - dominant][source_node] for source_node in inputs)

        sensitized = bytearray(count)
        for node in model.observed:
            sensitized[node] = 1
        for node in range(count - 1, -1, -1):
            if not sensitized[node]:
                continue
            operation = model.operation[node]
            inputs = model.fanin[node]
            passing = 1 if operation == AND else 0
            for position, source_node in enumerate(inputs):
                if operation in (BUFFER, NOT) or all(can[passing][other] for index, other in enumerate(inputs)
                                                     if index != position):
                    sensitized[source_node] = 1
        return can, sensitized


# -----------------------------------------------------------------------------
# Fault simulation
# -----------------------------------------------------------------------------
def write_words(path, words):
    with open(path, "wb") as handle:
        array.array("i", words).tofile(handle)


def read_results(path, count):
    results = array.array("i")
    with open(path, "rb") as handle:
        results.fromfile(handle, count)
    return list(results)


class Sites:
    """Distinct fault sites still open, shared by equal faults"""

    def __init__(self, faults):
        self.faults = collections.defaultdict(list)
        for fault in faults:
            if fault.status is None:
                self.faults[(fault.value, tuple(fault.nodes))].append(fault)
        self.keys = list(self.faults)

    def refresh(self):
        self.keys = [key for key in self.keys if self.faults[key][0].status is None]


class Simulator:
    def __init__(self, model, work, program):
        self.words = [len(model.operation)]
        for operation, inputs in zip(model.operation, model.fanin):
            self.words += [operation, len(inputs)] + inputs
        self.words += [len(model.observed)] + model.observed
        self.work = work
        self.program = program

    def run(self, sites, mode):
        words = self.words + [len(sites.keys)]
        for value, nodes in sites.keys:
            words += [value, len(nodes)] + list(nodes)
        model_path = os.path.join(self.work, "model.bin")
        result_path = os.path.join(self.work, "result.bin")
        write_words(model_path, words)
        run = subprocess.run([self.program, model_path, result_path] + [str(word) for word in mode],
                             capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"fault simulation stopped: {run.stderr.strip() or run.stdout.strip()}")
        found = re.search(r"faultsim: (\d+) patterns", run.stdout)
        return read_results(result_path, len(sites.keys)), int(found.group(1)) if found else 0

    def patterns(self, sites, patterns, seed):
        words = []
        for pattern in patterns:
            words.append(len(pattern))
            for node, value in pattern:
                words += [node, value]
        path = os.path.join(self.work, "patterns.bin")
        write_words(path, words)
        return self.run(sites, ["patterns", path, seed])


def measure(design, args, work):
    sites = Sites(design.faults)
    simulator = Simulator(design.model, work, args.faultsim)
    results, applied = simulator.run(sites, ["random", args.seed, args.patterns, args.idle_blocks])
    design.random_patterns = applied
    for key, pattern in zip(sites.keys, results):
        if pattern >= 0:
            for fault in sites.faults[key]:
                fault.classify(DETECTED, "random patterns")
    sites.refresh()

    # Each fault left gets a proof; its pattern is simulated on every fault left
    design.sat_patterns = 0
    design.unconfirmed = 0
    deadline = time.time() + args.sat_seconds
    timed_out = False
    while sites.keys and not timed_out:
        patterns = []
        claimed = []
        for key in sites.keys[:args.batch]:
            if time.time() > deadline:
                timed_out = True
                break
            value, nodes = key
            answer, pattern = Proof(design, nodes, value, True).solve(args.conflicts)
            if answer:
                patterns.append(pattern)
                claimed.append(key)
                continue
            if answer is False:
                answer, _ = Proof(design, nodes, value, False).solve(args.conflicts)
            if answer is False:
                status, reason = UNTESTABLE, "proven untestable"
            elif answer:
                status, reason = EXCLUDED, "testable only with values from cells outside the chains"
            else:
                status, reason = UNDETECTED, "proof aborted"
            for fault in sites.faults[key]:
                fault.classify(status, reason)
        sites.refresh()
        if patterns:
            design.sat_patterns += len(patterns)
            results, applied = simulator.patterns(sites, patterns, args.seed)
            for key, pattern in zip(sites.keys, results):
                if pattern >= 0:
                    for fault in sites.faults[key]:
                        fault.classify(DETECTED, "SAT patterns")
            for key in claimed:
                if sites.faults[key][0].status is None:
                    design.unconfirmed += 1
                    for fault in sites.faults[key]:
                        fault.classify(UNDETECTED, "SAT pattern not confirmed by simulation")
            sites.refresh()
    for key in sites.keys:
        for fault in sites.faults[key]:
            fault.classify(UNDETECTED, "time limit")


# -----------------------------------------------------------------------------
# SAT proofs
# -----------------------------------------------------------------------------
class Proof:
    """CNF of one fault: the good logic of its cone and a faulty copy of the part the fault reaches.
    Three-valued (two rails a node, X sources neither) or two-valued with X sources free."""

    TRUE = 1

    def __init__(self, design, nodes, value, three_valued):
        self.model = design.model
        self.three_valued = three_valued
        self.clauses = [[self.TRUE]]
        self.next_variable = 2
        self.inputs = {}

        model = self.model
        reached = set()
        stack = list(nodes)
        while stack:
            node = stack.pop()
            if node in reached or not design.observable[node]:
                continue
            reached.add(node)
            stack.extend(design.fanout[node])
        support = set()
        stack = list(reached)
        while stack:
            node = stack.pop()
            if node in support:
                continue
            support.add(node)
            stack.extend(model.fanin[node])

        good = {}
        for node in sorted(support):
            good[node] = self.node(node, [good[source_node] for source_node in model.fanin[node]])
        faulty = {}
        forced = (self.TRUE, -self.TRUE) if value else (-self.TRUE, self.TRUE)
        sites = set(nodes)
        for node in sorted(reached):
            if node in sites:
                faulty[node] = forced
            else:
                faulty[node] = self.node(node, [faulty.get(source_node, good[source_node])
                                                for source_node in model.fanin[node]])
        self.good = good

        detections = []
        observed = set(model.observed)
        for node in sorted(reached & observed):
            (good_one, good_zero), (faulty_one, faulty_zero) = good[node], faulty[node]
            detect = self.new()
            if three_valued:
                rise, fall = self.new(), self.new()
                self.clauses += [[-detect, rise, fall], [-rise, good_one], [-rise, faulty_zero],
                                 [-fall, good_zero], [-fall, faulty_one]]
            else:
                self.clauses += [[-detect, good_one, faulty_one], [-detect, -good_one, -faulty_one]]
            detections.append(detect)
        self.clauses.append(detections)

    def new(self):
        self.next_variable += 1
        return self.next_variable - 1

    def node(self, node, inputs):
        operation = self.model.operation[node]
        if operation == INPUT:
            variable = self.new()
            self.inputs[node] = variable
            return (variable, -variable)
        if operation == ZERO:
            return (-self.TRUE, self.TRUE)
        if operation == ONE:
            return (self.TRUE, -self.TRUE)
        if operation == UNKNOWN:
            if self.three_valued:
                return (-self.TRUE, -self.TRUE)
            variable = self.new()
            return (variable, -variable)
        if operation == BUFFER:
            return inputs[0]
        if operation == NOT:
            return (inputs[0][1], inputs[0][0])
        is_and = operation == AND
        ones = [source[0] for source in inputs]
        one = self.conjunction(ones) if is_and else self.disjunction(ones)
        if not self.three_valued:
            return (one, -one)
        zeros = [source[1] for source in inputs]
        zero = self.disjunction(zeros) if is_and else self.conjunction(zeros)
        return (one, zero)

    def conjunction(self, literals):
        result = self.new()
        self.clauses += [[-result, literal] for literal in literals]
        self.clauses.append([result] + [-literal for literal in literals])
        return result

    def disjunction(self, literals):
        result = self.new()
        self.clauses += [[result, -literal] for literal in literals]
        self.clauses.append([-result] + literals)
        return result

    def solve(self, conflicts):
        from pysat.solvers import Solver
        with Solver(name="glucose4", bootstrap_with=self.clauses) as solver:
            solver.conf_budget(conflicts)
            answer = solver.solve_limited()
            pattern = None
            if answer:
                assignment = set(literal for literal in solver.get_model() if literal > 0)
                pattern = [(node, int(variable in assignment)) for node, variable in self.inputs.items()]
            return answer, pattern


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def percent(part, whole):
    return f"{100.0 * part / whole:.2f} %" if whole else "n/a"


def report(design, args, elapsed):
    faults = design.faults
    by_status = collections.Counter(fault.status for fault in faults)
    by_reason = collections.Counter((fault.status, fault.reason) for fault in faults)
    total = len(faults)
    detected = by_status[DETECTED] + by_status[CHAIN]
    excluded = by_status[EXCLUDED]
    untestable = by_status[UNTESTABLE]
    undetected = by_status[UNDETECTED]
    coverage = detected / (total - excluded) if total > excluded else 0.0
    kinds = collections.Counter(design.kind.values())

    lines = [f"Stuck-at coverage of the scan logic of {design.netlist.name}", ""]
    lines += [f"{'netlist':<24}{args.netlist}",
              f"{'netlist sha256':<24}{design.digest[:16]}",
              f"{'source':<24}{args.source or 'not given'}",
              f"{'held inputs':<24}{' '.join(args.hold) or 'none'}",
              f"{'clock ports':<24}{' '.join(sorted(design.clock_ports))}",
              f"{'boxes':<24}{' '.join(sorted(design.boxes)) or 'none'}",
              f"{'scan flops':<24}{kinds['scan']} ({sum(design.falling.values())} on the falling edge)",
              f"{'logic cells':<24}{kinds['logic']}",
              f"{'clock gates':<24}{kinds['gate']}",
              f"{'model nodes':<24}{len(design.model.operation)} ({design.second_frame_nodes} in falling-edge frames)",
              f"{'observed points':<24}{len(design.model.observed)}",
              f"{'patterns':<24}{design.random_patterns} random, {design.sat_patterns} from SAT",
              f"{'run time':<24}{elapsed:.0f} s", ""]

    lines += ["Faults are stuck-at 0 and 1 on every connected signal pin, uncollapsed.", ""]
    lines.append(f"{'Class':<68}{'Faults':>10}")
    lines.append(f"{'total':<68}{total:>10}")
    for status, title in ((DETECTED, "detected by patterns"), (CHAIN, "detected by the chain test"),
                          (UNTESTABLE, "untestable"), (EXCLUDED, "excluded"), (UNDETECTED, "undetected")):
        lines.append(f"{title:<68}{by_status[status]:>10}")
        for (reason_status, reason), count in sorted(by_reason.items(), key=lambda item: -item[1]):
            if reason_status == status:
                lines.append(f"  {reason:<66}{count:>10}")
    lines += ["", f"{'fault coverage':<24}{percent(detected, total - excluded):>10}"
                  f"   detected / (total - excluded)",
              f"{'test coverage':<24}{percent(detected, total - excluded - untestable):>10}"
              f"   detected / (total - excluded - untestable)", ""]

    lines.append("Cells outside the chains")
    for cell, count in sorted(design.excluded_cells.items()):
        lines.append(f"  {cell:<30}{count:>8}")
    lines.append("")

    for status, limit in ((UNTESTABLE, args.list), (UNDETECTED, args.list)):
        listed = [fault for fault in faults if fault.status == status]
        if listed:
            lines.append(f"{status.capitalize()} faults ({len(listed)}, at most {limit} listed)")
            lines += [f"  {fault}  {fault.reason}" for fault in listed[:limit]]
            lines.append("")

    problems = []
    if design.unlisted:
        problems.append("storage cells outside the chains and not listed: "
                        + ", ".join(f"{cell} ({count})" for cell, count in sorted(design.unlisted.items())))
    if kinds["scan"] == 0:
        problems.append("no scan flops")
    if undetected:
        problems.append(f"{undetected} faults neither detected nor proven untestable")
    if args.floor is not None and 100.0 * coverage < args.floor:
        problems.append(f"fault coverage {100.0 * coverage:.2f} % below the floor of {args.floor:.2f} %")
    verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
    lines.append(f"scan_coverage: {verdict}")
    lines.append(f"scan_coverage: fault coverage {percent(detected, total - excluded)}, test coverage "
                 f"{percent(detected, total - excluded - untestable)} ({detected} detected, {untestable} "
                 f"untestable, {undetected} undetected, {excluded} excluded of {total})")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return text, not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True, help="Liberty folder of the kit and the SRAM")
    parser.add_argument("--faultsim", required=True, help="compiled fault simulator")
    parser.add_argument("--outside", nargs="+", default=[], help="cells allowed outside the chains")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--box", action="append", default=[], help="MODULE=NETLIST kept as a box")
    parser.add_argument("--report")
    parser.add_argument("--work", help="folder for the simulator's files")
    parser.add_argument("--source", help="commit or run named in the report")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--idle-blocks", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--sat-seconds", type=float, default=900)
    parser.add_argument("--batch", type=int, default=64)
    parser.add_argument("--floor", type=float, help="lowest fault coverage in percent")
    parser.add_argument("--list", type=int, default=200)
    args = parser.parse_args()

    started = time.time()
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    if not os.access(args.faultsim, os.X_OK):
        fail(f"no fault simulator {args.faultsim}")
    try:
        import pysat.solvers  # noqa: F401
    except ImportError:
        fail("the python-sat package is not installed")

    netlist = Netlist(args.netlist)
    cells = load_cells(args.lib_dir, {cell for cell, _, _ in netlist.instances})
    design = Design(netlist, cells, args)
    with open(args.netlist, "rb") as handle:
        design.digest = hashlib.sha256(handle.read()).hexdigest()
    design.fault_list()
    design.structure()

    work = args.work or tempfile.mkdtemp(prefix="scan_coverage_")
    os.makedirs(work, exist_ok=True)
    measure(design, args, work)

    text, passed = report(design, args, time.time() - started)
    print(text.rstrip().split("\n")[-2])
    print(text.rstrip().split("\n")[-1])
    if args.report:
        print(f"scan_coverage: report in {args.report}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

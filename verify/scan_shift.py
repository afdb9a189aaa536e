#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced in the netlist and checked in a shift dump
# -----------------------------------------------------------------------------
"""The chain file is the flow's scan_chains.txt. At the cluster (with
--quadrant-chains), chain 4q + c is quadrant q's chain c and the top's own
chains follow.

Each chain of a chain file is traced in its netlist, from scan_out back through
buffers and inverters to scan_in, and must hold exactly the listed flops in the
listed order. In the shift simulation a chain of N flops returns its input N
cycles later, or N - 1 when it starts with a falling-edge flop: scan_in changes
after a rising edge and scan_out is read before the next one, so that flop
takes the bit half a cycle after it is driven. Every flop inverts (QN drives
the next SI), as does every inverter on the way.

The fill command writes the scan_in bits, one line a cycle as in the dump,
that leave every flop of every chain holding 1 after the falling edge of the
last cycle, the last shift edge.
"""

import argparse
import re
import sys

from netlist_text import plain, read_text

QUADRANTS = 4
QUADRANT_CHAINS = 4
QUADRANT_NAMES = ("u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se")
MARGIN = 128

SCAN_CELL = re.compile(r"^SDF([HL])x")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*x")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*x")
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;$", flags=re.S)
PIN = re.compile(r"\.(\\\S+\s|\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
class Chain:
    def __init__(self, index, members, falling, source, edges=None):
        self.index = index
        self.members = members
        self.falling = falling
        self.source = source
        self.edges = edges if edges is not None else []
        self.inverted = None
        self.links = None
        self.entry = 0

    @property
    def flops(self):
        return len(self.members)

    @property
    def latency(self):
        return self.flops - 1 if self.falling else self.flops


def read_chains(path):
    chains = {}
    counts = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                # chain INDEX [CLOCK] scan_in[i] scan_out[i] FLOPS FALLING RISING
                current = int(fields[1])
                counts[current] = (int(fields[-3]), int(fields[-2]))
                chains[current] = Chain(current, [], int(fields[-2]), path)
            elif current is not None:
                chains[current].members.append(fields[0].replace("\\", ""))
                chains[current].edges.append(fields[1] if len(fields) > 1 else None)
    for index, (flops, falling) in counts.items():
        if chains[index].flops != flops:
            sys.exit(f"scan_shift: {path}: chain {index} lists {chains[index].flops} flops, not {flops}")
    return chains


def expected_chains(args):
    own = read_chains(args.chains)
    if not args.quadrant_chains:
        return [own[index] for index in sorted(own)], []

    # Cluster: quadrant chains at the low pins, the top's own after them
    problems = []
    quadrant = read_chains(args.quadrant_chains)
    chains = []
    for index in range(QUADRANTS * QUADRANT_CHAINS):
        if index in own:
            problems.append(f"chain {index} holds top flops, but its pins belong to quadrant "
                            f"{index // QUADRANT_CHAINS} chain {index % QUADRANT_CHAINS}")
        inner = quadrant[index % QUADRANT_CHAINS]
        chains.append(Chain(index, inner.members, inner.falling, inner.source, inner.edges))
    chains += [own[index] for index in sorted(own) if index >= QUADRANTS * QUADRANT_CHAINS]
    return chains, problems


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
class Netlist:
    """Drivers of the nets of a flat netlist, for tracing chains backwards"""

    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.scan_flops = {}
        self.drivers = {}
        self.box_inputs = {}
        for found in STATEMENT.finditer(text):
            self.read_statement(found.group(0).strip())

    def read_statement(self, text):
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", text, flags=re.S)
        if assign:
            self.drivers[plain(assign.group(1))] = ("buffer", "assign", plain(assign.group(2)))
            return
        instance = INSTANCE.match(text)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            return
        cell, name = instance.group(1), plain(instance.group(2))
        pins = {}
        for pin, net in PIN.findall(instance.group(3)):
            pin, net = plain(pin), net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                pins[pin] = plain(net)
        if SCAN_CELL.match(cell):
            self.scan_flops[name] = pins
            if "QN" in pins:
                self.drivers[pins["QN"]] = ("flop", name, pins.get("SI"))
        elif BUFFER_CELL.match(cell) and "Y" in pins:
            self.drivers[pins["Y"]] = ("buffer", name, pins.get("A"))
        elif INVERTER_CELL.match(cell) and "Y" in pins:
            self.drivers[pins["Y"]] = ("inverter", name, pins.get("A"))
        elif cell == "lfc_quadrant":
            for pin, net in pins.items():
                if pin.startswith("scan_out["):
                    self.drivers[net] = ("box", f"{name}/{pin}", None)
                elif pin.startswith("scan_in["):
                    self.box_inputs[f"{name}/{pin}"] = net

    def trace(self, net):
        """Follows a net back through buffers and inverters to a flop, a
        quadrant pin or a net without such a driver (a port); returns its kind
        and name, the flop's scan input net and the inversions passed"""
        inversions = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            kind, name, source = self.drivers[net]
            if kind in ("flop", "box"):
                return kind, name, source, inversions
            if kind == "inverter":
                inversions += 1
            net = source
        return "net", net, None, inversions


def trace_chains(netlist, chains, problems):
    """Checks each chain of one chain file against its netlist and sets the
    inversion of each"""
    on_chains = sum(chain.flops for chain in chains)
    if on_chains != len(netlist.scan_flops):
        problems.append(f"{netlist.path} holds {len(netlist.scan_flops)} scan flops, "
                        f"its chains {on_chains}")
    for chain in chains:
        index = chain.index
        found = []
        links = []
        kind, name, source, parity = netlist.trace(f"scan_out[{index}]")
        while kind == "flop" and len(found) <= chain.flops:
            found.append(name)
            kind, name, source, passed = netlist.trace(source)
            links.append(passed)
            parity += 1 + passed
        found.reverse()
        links.reverse()
        if kind != "net" or name != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] traces back to {kind} {name} "
                            f"after {len(found)} flops, not to scan_in[{index}]")
        elif found != chain.members:
            position = next((i for i, (a, b) in enumerate(zip(found, chain.members)) if a != b),
                            min(len(found), chain.flops))
            problems.append(f"chain {index}: the netlist holds {len(found)} flops, the chain file "
                            f"{chain.flops}; they differ from position {position}")
        chain.inverted = parity % 2
        chain.links = links
    print(f"scan_shift: {netlist.path}: {len(netlist.scan_flops)} scan flops, {on_chains} on chains")


def trace_quadrant_pins(netlist, chains, problems):
    """Top pins of the quadrant chains: each straight to its quadrant port"""
    for chain in chains[:QUADRANTS * QUADRANT_CHAINS]:
        quadrant, inner = divmod(chain.index, QUADRANT_CHAINS)
        box = QUADRANT_NAMES[quadrant]
        kind, name, _, out_parity = netlist.trace(f"scan_out[{chain.index}]")
        if kind != "box" or name != f"{box}/scan_out[{inner}]":
            problems.append(f"chain {chain.index}: scan_out[{chain.index}] traces back to {kind} "
                            f"{name}, not to {box}/scan_out[{inner}]")
        pin = f"{box}/scan_in[{inner}]"
        kind, name, _, in_parity = netlist.trace(netlist.box_inputs.get(pin, "?"))
        if kind != "net" or name != f"scan_in[{chain.index}]":
            problems.append(f"chain {chain.index}: {pin} traces back to {kind} {name}, "
                            f"not to scan_in[{chain.index}]")
        chain.inverted = (chain.inverted + out_parity + in_parity) % 2
        chain.entry = in_parity


# -----------------------------------------------------------------------------
# Shift dump
# -----------------------------------------------------------------------------
def read_dump(path, width):
    inputs, outputs = [], []
    with open(path) as handle:
        for line in handle:
            scan_in, scan_out = line.split()
            if len(scan_in) != width or len(scan_out) != width:
                sys.exit(f"scan_shift: {path}: lines of {len(scan_in)} bits, expected {width}")
            inputs.append(scan_in[::-1])
            outputs.append(scan_out[::-1])
    return inputs, outputs


def first_mismatch(inputs, outputs, chain, latency, inverted):
    flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
    for cycle in range(latency, len(outputs)):
        if outputs[cycle][chain] != flip.get(inputs[cycle - latency][chain], "?"):
            return cycle
    return None


def find_latency(inputs, outputs, chain):
    for latency in range(0, len(outputs) - MARGIN // 2):
        for inverted in (0, 1):
            if first_mismatch(inputs, outputs, chain, latency, inverted) is None:
                return latency, inverted
    return None


# -----------------------------------------------------------------------------
# Fill pattern
# -----------------------------------------------------------------------------
def fill_bits(chain, cycles):
    """scan_in bit of each of the cycles that leaves every flop of the chain
    holding 1 after the falling edge of the last cycle"""
    if None in chain.edges:
        sys.exit(f"scan_shift: {chain.source}: chain {chain.index} gives no clock edge (H or L) "
                 f"for flop {chain.edges.index(None)}")
    links = list(chain.links or [])[-chain.flops:]
    links = [0] * (chain.flops - len(links)) + links

    # Times in half cycles: rising edge n at 2n, the falling edge after it at
    # 2n + 1. A flop holds what the flop before it held at its own last edge,
    # so a step back costs two half cycles between flops of one edge and one
    # between a falling and a rising flop.
    sources = []
    back = 0
    for position, edge in enumerate(chain.edges):
        if position:
            back += 2 if edge == chain.edges[position - 1] else 1
        last = 2 * cycles - (1 if edge == "L" else 2)
        sources.append(last - back)

    bits = [None] * cycles
    parity = chain.entry
    for position, time in enumerate(sources):
        parity += links[position] + (1 if position else 0)
        cycle = (time - 1) // 2
        if cycle < 0:
            sys.exit(f"scan_shift: chain {chain.index} needs more than {cycles} fill cycles")
        if bits[cycle] is not None:
            # A falling flop after a rising one holds the same bit
            sys.exit(f"scan_shift: chain {chain.index}: flop {position} takes the bit of the "
                     f"flop before it, so the fill cannot set both")
        bits[cycle] = "0" if parity % 2 else "1"
    return ["1" if bit is None else bit for bit in bits]


def command_fill(args):
    # A chain that does not trace is filled as far as it traces and fails the
    # check after the run, which names the fault
    chains, problems = traced_chains(args)
    for problem in problems:
        print(f"scan_shift: {problem}")
    cycles = max(chain.flops for chain in chains) + 2
    columns = [fill_bits(chain, cycles) for chain in chains]
    with open(args.fill, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(column[cycle] for column in reversed(columns)) + "\n")
    print(f"scan_shift: fill of {cycles} cycles for {len(chains)} chains in {args.fill}")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def command_cycles(args):
    chains, _ = expected_chains(args)
    print(max(chain.latency for chain in chains) + MARGIN)


def traced_chains(args):
    """Expected chains, each traced in its netlist, and the problems found"""
    chains, problems = expected_chains(args)
    top = None
    for pair in args.netlist:
        path, chain_file = pair.rsplit(":", 1)
        netlist = Netlist(path)
        if args.quadrant_chains and chain_file == args.quadrant_chains:
            inner = read_chains(chain_file)
            trace_chains(netlist, [inner[index] for index in sorted(inner)], problems)
            for chain in chains[:QUADRANTS * QUADRANT_CHAINS]:
                chain.inverted = inner[chain.index % QUADRANT_CHAINS].inverted
                chain.links = inner[chain.index % QUADRANT_CHAINS].links
        else:
            trace_chains(netlist, [chain for chain in chains if chain.source == chain_file], problems)
            top = netlist
    if args.quadrant_chains:
        if top is None or chains[0].inverted is None:
            problems.append("the cluster check needs the top and the quadrant netlist")
        else:
            trace_quadrant_pins(top, chains, problems)
    if any(chain.inverted is None for chain in chains):
        problems.append("a chain was not traced in any netlist")
    return chains, problems


def command_check(args):
    chains, problems = traced_chains(args)
    width = len(chains)

    # Data: length and values of each chain in the dump
    inputs, outputs = read_dump(args.dump, width)
    needed = max(chain.latency for chain in chains) + MARGIN
    if len(outputs) < needed:
        problems.append(f"the dump holds {len(outputs)} cycles, {needed} needed")
    print("scan_shift: chain  flops  falling  latency  inverted  result")
    for chain in chains:
        inverted = chain.inverted or 0
        bad = first_mismatch(inputs, outputs, chain.index, chain.latency, inverted)
        if bad is None:
            result = "pass"
        else:
            found = find_latency(inputs, outputs, chain.index)
            if found:
                result = (f"FAIL: data returns after {found[0]} cycles"
                          f"{' inverted' if found[1] else ''}, expected {chain.latency}"
                          f"{' inverted' if inverted else ''}")
            else:
                result = (f"FAIL: from cycle {bad} scan_out does not follow scan_in "
                          f"(read {outputs[bad][chain.index]})")
            problems.append(f"chain {chain.index}: {result}")
        print(f"scan_shift: {chain.index:5d}  {chain.flops:5d}  {chain.falling:7d}  "
              f"{chain.latency:7d}  {inverted:8d}  {result}")

    total = sum(chain.flops for chain in chains)
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        print(f"scan_shift: FAIL, {len(problems)} problems in {width} chains")
        sys.exit(1)
    print(f"scan_shift: PASS, {width} chains, {total} flops, {len(outputs)} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cycles", "check", "fill"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--quadrant-chains")
    parser.add_argument("--dump")
    parser.add_argument("--fill")
    parser.add_argument("--netlist", action="append", default=[])
    args = parser.parse_args()
    if args.command == "cycles":
        command_cycles(args)
    elif args.command == "fill":
        if not args.fill or not args.netlist:
            sys.exit("scan_shift: fill needs --fill and --netlist")
        command_fill(args)
    elif not args.dump or not args.netlist:
        sys.exit("scan_shift: check needs --dump and --netlist")
    else:
        command_check(args)


if __name__ == "__main__":
    main()

# -----------------------------------------------------------------------------
# ports.py
# Port bits of a netlist's top module, and a wrapper
# -----------------------------------------------------------------------------

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")


def read_ports(path, top):
    # Declarations stand between the module's header and its first instance
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = None if msb is None else (int(msb), int(lsb))
                ports.append((direction, width, name))
            elif ports and line.strip() and not line.strip().startswith(("wire", "//")):
                break
    if not inside:
        sys.exit(f"ports: no module {top} in {path}")
    if not ports:
        sys.exit(f"ports: module {top} in {path} declares no ports")
    return ports


def bits(ports):
    for direction, width, name in ports:
        if width is None:
            yield direction, name
        else:
            msb, lsb = width
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                yield direction, f"{name}[{index}]"


def wrapper(ports, top):
    names = ", ".join(name for _, _, name in ports)
    lines = [f"module {top}_wrapper ({names});"]
    for direction, width, name in ports:
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {range_text}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} u_block (\n{connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--list", help="file for the port bits, one 'direction name' a line")
parser.add_argument("--wrapper", help="file for a wrapper module that instantiates the top")
options = parser.parse_args()

ports = read_ports(options.netlist, options.top)
if options.list:
    with open(options.list, "w") as output:
        output.writelines(f"{direction} {name}\n" for direction, name in bits(ports))
if options.wrapper:
    with open(options.wrapper, "w") as output:
        output.write(wrapper(ports, options.top))
print(f"ports: {sum(1 for _ in bits(ports))} bits in {len(ports)} ports of {options.top}")

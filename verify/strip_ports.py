#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_ports.py
# Copy of a netlist with output ports taken off
# -----------------------------------------------------------------------------
"""Copy a flat gate netlist, turning the named output ports of the top module
into plain wires. The module header must list port names only, as netlists
are written (no ANSI declarations)."""

import argparse
import re
import sys


def find_module(text, top):
    start = re.search(r"^\s*module\s+\\?%s\s*[(;]" % re.escape(top), text, flags=re.M)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    end = re.compile(r"^\s*endmodule\b", flags=re.M).search(text, start.end())
    if not end:
        sys.exit(f"strip_ports: module {top} has no end")
    return start.start(), end.end()


def strip(body, port):
    # Port list of the header
    header_end = body.index(";") + 1
    header = body[:header_end]
    names = re.compile(r"(?<![\w$\\])%s(?![\w$])" % re.escape(port))
    if not names.search(header):
        sys.exit(f"strip_ports: {port} is not a port of the top module")
    header = re.sub(r",\s*%s(?![\w$])" % re.escape(port), "", header, count=1)
    header = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", header, count=1)
    rest = body[header_end:]

    # Declaration: output to wire, or dropped beside a wire of the same name
    output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                        flags=re.M)
    found = output.search(rest)
    if not found:
        sys.exit(f"strip_ports: no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), flags=re.M)
    if wire.search(rest):
        rest = rest[:found.start()] + rest[found.end():]
    else:
        declaration = found.group(2).replace("wire", "").strip()
        rest = (rest[:found.start()] + f"{found.group(1)}wire {declaration} {port};"
                + rest[found.end():])
    return header + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    first, last = find_module(text, args.top)
    body = text[first:last]
    for port in args.port:
        body = strip(body, port)
    with open(args.output, "w") as handle:
        handle.write(text[:first] + body + text[last:])


if __name__ == "__main__":
    main()

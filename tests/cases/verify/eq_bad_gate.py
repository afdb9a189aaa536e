#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eq_bad_gate.py
# Netlist copy with one gate changed
# -----------------------------------------------------------------------------
"""Write a copy of a gate netlist in which the first two-input AND gate is an
OR gate, for the equivalence check to reject."""

import re
import sys

SWAP = ("AND2x2_ASAP7_75t_", "OR2x2_ASAP7_75t_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eq_bad_gate.py NETLIST OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    found = re.search(r"^(\s*)%s(\w+)(\s+)(\S+)" % SWAP[0], text, flags=re.M)
    if not found:
        sys.exit(f"eq_bad_gate: no {SWAP[0]}* cell in {sys.argv[1]}")
    changed = f"{found.group(1)}{SWAP[1]}{found.group(2)}{found.group(3)}{found.group(4)}"
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:found.start()] + changed + text[found.end():])
    print(f"eq_bad_gate: {found.group(4)} {SWAP[0]}{found.group(2)} -> {SWAP[1]}{found.group(2)}")


if __name__ == "__main__":
    main()

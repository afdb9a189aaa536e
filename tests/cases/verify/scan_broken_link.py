#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_broken_link.py
# Netlist copy with one scan chain link cut
# -----------------------------------------------------------------------------
"""Write a copy of a stitched netlist in which the middle flop of one chain
takes its scan input from a constant 0 instead of the flop before it."""

import argparse
import re
import sys


def chain_members(path, index):
    members = []
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
            elif current == index:
                members.append(fields[0].replace("\\", ""))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not members:
        sys.exit(f"scan_broken_link: chain {args.chain} is empty or missing")
    victim = members[len(members) // 2]
    with open(args.netlist) as handle:
        text = handle.read()
    instance = re.search(r"\s\\?%s\s*\(" % re.escape(victim), text)
    if not instance:
        sys.exit(f"scan_broken_link: no instance {victim}")
    link = re.compile(r"\.SI\(([^()]*)\)").search(text, instance.end())
    if not link or text.find(";", instance.end()) < link.start():
        sys.exit(f"scan_broken_link: {victim} has no SI pin")
    with open(args.output, "w") as handle:
        handle.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
    print(f"scan_broken_link: chain {args.chain} flop {len(members) // 2} of {len(members)} "
          f"({victim}) SI {link.group(1)} -> 1'b0")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# listed.py
# An own check's failures against the open items in signoff/pending
# -----------------------------------------------------------------------------
"""Runs a check that prints 'FAIL ITEM: ...' lines and passes only if it
passes, or if every item it fails stands in signoff/pending as PREFIX-ITEM.
A failing exit with no FAIL line (a crash, a missing file) always fails.
Usage: listed.py [--pending FILE] PREFIX -- COMMAND ..."""
import argparse
import re
import subprocess
import sys

FAIL = re.compile(r"^FAIL\s+([\w./-]+):")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("prefix")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    with open(args.pending) as handle:
        keys = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode == 0:
        print(f"listed: {args.prefix}: PASS")
        return 0
    items = [match[1] for match in map(FAIL.match, result.stdout.splitlines()) if match]
    if not items:
        print(f"listed: {args.prefix}: FAIL (exit {result.returncode} with no FAIL line)")
        return 1
    unlisted = [item for item in items if f"{args.prefix}-{item}" not in keys]
    for item in items:
        print(f"listed: {args.prefix}-{item}: {'NOT LISTED' if item in unlisted else 'listed as open'}")
    print(f"listed: {args.prefix}: {'FAIL' if unlisted else 'OPEN'} ({len(unlisted)} unlisted)")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())

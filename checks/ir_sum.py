#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sum.py
# Static IR drop of the levels, summed per rail
# -----------------------------------------------------------------------------
"""The drops of a block and the top add, so each rail's drops over the levels'
sign-off reports must stay within the limit. Prints 'PASS RAIL:' or
'FAIL RAIL:' for each rail. A report that is missing, comes from a partial
run, or lacks a rail's figure stops the check with exit status 2.
Usage: ir_sum.py [--limit PCT] [--rails VDD VSS] REPORT.json ..."""
import argparse
import json
import re
import sys

PERCENT = re.compile(r"^\s*(-?[0-9]+(?:\.[0-9]+)?)\s*%")


class Unreadable(Exception):
    pass


def rail_drop(report, path, rail):
    """Worst static drop of a rail in percent of the supply: the ir check's
    item drop/RAIL begins with it"""
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: the ir check did not run")
    for item in check.get("items", []):
        if item.get("name") != f"drop/{rail}":
            continue
        match = PERCENT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: the item drop/{rail} gives no drop in percent")
        return float(match[1])
    raise Unreadable(f"{path}: the ir check has no item drop/{rail}")


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        raise Unreadable(f"{path}: verdict {verdict}, not that of a whole sign-off run")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        reports = [(path, read_report(path)) for path in args.reports]
        drops = {rail: [(report.get("name", path), rail_drop(report, path, rail))
                        for path, report in reports] for rail in args.rails}
    except Unreadable as error:
        print(f"ir_sum: ERROR {error}")
        return 2

    failed = 0
    for rail, levels in drops.items():
        total = sum(drop for _, drop in levels)
        parts = " + ".join(f"{name} {drop:.3f}%" for name, drop in levels)
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {rail}: {parts} = {total:.3f}%, at most {args.limit:g}%")
    print(f"{len(drops) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

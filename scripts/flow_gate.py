#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow_gate.py
# Flow results against the open items in signoff/pending
# -----------------------------------------------------------------------------
"""Fails on negative slack, router violations, or global-route overflow (the
gcell edges in the congestion report of a level that stops at global route)
that signoff/pending does not list under flow-LEVEL-ITEM, and on any missing
report. Usage: flow_gate.py [--build DIR] [--pending FILE] [LEVEL ...]"""
import argparse
import re
import sys
from pathlib import Path

LEVELS = ["lfc_quadrant", "lfc_cluster"]
SUMMARY = re.compile(r"^(\d+_\w+) (\w+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps$")
STATUS = re.compile(r"^(\w+)\s+(-?[\d.]+)$")
STAGES = ["2_floorplan", "3_place", "4_cts", "5_groute", "6_route", "6_eco", "7_finish"]


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def level_results(build, level):
    """{item: figure} of the level's last stage, and the stage's name."""
    reports = build / level / "reports"
    summary = reports / "summary.txt"
    if not summary.is_file():
        raise RuntimeError(f"{summary} is missing")
    last = {}
    for line in summary.read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if not match:
            raise RuntimeError(f"{summary}: line not understood: {line!r}")
        stage, mode, setup, _tns, hold = match.groups()
        last[mode] = (stage, float(setup), float(hold))
    if not last:
        raise RuntimeError(f"{summary} holds no stage")
    for mode, entry in last.items():
        if entry[0] not in STAGES:
            raise RuntimeError(f"{summary}: stage {entry[0]} of mode {mode} is not a stage of the flow")
    stage = max((entry[0] for entry in last.values()), key=STAGES.index)
    results = {}
    for mode, (mode_stage, setup, hold) in last.items():
        if mode_stage != stage:
            raise RuntimeError(f"{summary}: mode {mode} stops at {mode_stage}, not {stage}")
        results[f"setup-{mode}"] = setup
        results[f"hold-{mode}"] = hold
    status = reports / "status.txt"
    if status.is_file():
        for line in status.read_text().splitlines():
            match = STATUS.match(line.strip())
            if not match:
                raise RuntimeError(f"{status}: line not understood: {line!r}")
            results[match[1]] = float(match[2])
    if stage == "5_groute":
        congestion = reports / "5_groute_congestion_final.rpt"
        if not congestion.is_file():
            raise RuntimeError(f"{congestion} is missing")
        results["overflow"] = float(congestion.read_text().count("violation type"))
    if STAGES.index(stage) >= STAGES.index("6_route"):
        # The last detailed route writes the report that holds what is left:
        # the ECO's once it has run, else the route after the routed repair
        if STAGES.index(stage) >= STAGES.index("6_eco"):
            names = ["6_eco_drc.rpt"]
        else:
            names = ["6_route_drc_eco.rpt", "6_route_drc.rpt"]
        found = [reports / name for name in names if (reports / name).is_file()]
        if not found:
            raise RuntimeError(f"{reports / names[-1]} is missing")
        results["drc"] = float(found[0].read_text().count("violation type"))
    return stage, results


def misses(results):
    """Items that fail: negative slack, or a positive count."""
    failing = {}
    for item, figure in results.items():
        if item.startswith(("setup-", "hold-")):
            if figure < 0:
                failing[item] = figure
        elif figure > 0:
            failing[item] = figure
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    unlisted = 0
    for level in args.levels:
        try:
            stage, results = level_results(Path(args.build), level)
        except (OSError, RuntimeError) as error:
            print(f"flow-gate: {level}: FAIL: {error}")
            unlisted += 1
            continue
        for item, figure in sorted(misses(results).items()):
            key = f"flow-{level}-{item}"
            listed = key in keys
            print(f"flow-gate: {level} {stage} {item} = {figure:g}: {'listed' if listed else 'NOT LISTED'} ({key})")
            unlisted += not listed
        if not misses(results):
            print(f"flow-gate: {level} {stage}: no slack, overflow or router miss")
    print(f"flow-gate: {'FAIL' if unlisted else 'PASS'} ({unlisted} unlisted)")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())

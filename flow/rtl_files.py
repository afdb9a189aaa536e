#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rtl_files.py
# RTL file list of one level, packages first
# -----------------------------------------------------------------------------
"""Print the RTL files of a level, one a line.

The design file of the level gives the list (design.json for the top,
designs/<level>.json for a partition). Without it, the list is the package
followed by every rtl/*.sv file whose modules the level's top reaches.
"""

import json
import os
import re
import sys

TOP_LEVEL = "lfc_cluster"
PACKAGE = "rtl/lfc_pkg.sv"


def design_file(level):
    if level == TOP_LEVEL:
        return "design.json"
    return os.path.join("designs", level + ".json")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def reached_files(top):
    modules = {}
    bodies = {}
    for name in sorted(os.listdir("rtl")):
        if not name.endswith(".sv"):
            continue
        path = os.path.join("rtl", name)
        with open(path) as handle:
            text = strip_comments(handle.read())
        bodies[path] = text
        for module in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modules[module] = path
    if top not in modules:
        sys.exit(f"rtl_files: no module {top} under rtl/")

    # Walk the instance tree by names of known modules
    needed = []
    pending = [modules[top]]
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.append(path)
        words = set(re.findall(r"\b\w+\b", bodies[path]))
        for module, other in modules.items():
            if module in words and other not in needed:
                pending.append(other)

    packages = [path for path, text in bodies.items()
                if re.search(r"^\s*package\s+\w+", text, flags=re.M)]
    packages.sort(key=lambda path: (path != PACKAGE, path))
    return packages + sorted(path for path in needed if path not in packages)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rtl_files.py LEVEL")
    level = sys.argv[1]
    path = design_file(level)
    if os.path.exists(path):
        with open(path) as handle:
            files = json.load(handle)["files"]
    else:
        files = reached_files(level)
    print("\n".join(files))


if __name__ == "__main__":
    main()

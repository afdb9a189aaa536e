# -----------------------------------------------------------------------------
# merge_blocks.py
# Hardened blocks' GDS into a level's GDS, in KLayout
# -----------------------------------------------------------------------------
# Run in KLayout's batch mode with -rd gds=FILE (rewritten in place) and
# BLOCK_GDS in the environment, a list of GDS files whose top cells stand as
# empty cells in FILE. Each block's own via cells would take the names of the
# level's via cells, so its cells other than the kit's are renamed with the
# block's name first, and the kit's cells come from the level's GDS.

import os
import sys
import tempfile

import pya


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
names = {cell.name for cell in layout.each_cell()}

for path in os.environ.get("BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {block.dbu} um, the level's GDS {layout.dbu} um")
    top = block.top_cell()
    if top.name not in names:
        fail(f"{path}: the level's GDS has no cell {top.name}")
    if not layout.cell(layout.cell_by_name(top.name)).is_empty():
        fail(f"{path}: cell {top.name} of the level's GDS is not empty")

    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in names and not cell.name.startswith("VIA"):
            # A kit cell, drawn in the level's GDS already
            cell.clear()
        else:
            cell.name = f"{top.name}_{cell.name}"
            renamed += 1

    with tempfile.TemporaryDirectory() as folder:
        staged = os.path.join(folder, "block.gds")
        block.write(staged)
        layout.read(staged)
    print(f"[INFO] {path}: {top.name} merged, {renamed} of its own cells renamed")

layout.write(gds)  # noqa: F821

# -----------------------------------------------------------------------------
# picture.py
# Small PNG of a level: blocks, SRAMs, cells, keep-out
# -----------------------------------------------------------------------------
# Run in KLayout's batch mode with -rd def_file=FILE -rd png=FILE, and the
# macros' and cells' LEFs in CELL_LEFS and MACRO_LEFS. Boxes come from the
# DEF's placements and the LEF sizes, so no cell layout is needed.

import os
import re

import pya

COLOURS = {"die": 0x303030, "cell": 0xa8a8a8, "block": 0x7fa7d8, "sram": 0xe0a040, "keepout": 0xd03030}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def def_boxes(path, sizes):
    """Die box, [(kind, box)] of placed components, blockage boxes, in um."""
    units = 1000.0
    die = None
    boxes = []
    blockages = []
    section = None
    with open(path) as handle:
        statement = ""
        for text in handle:
            # Components may run over several lines: take whole statements there
            if section == "COMPONENTS" and not text.startswith("END "):
                statement += text.rstrip("\n") + " "
                if not text.rstrip().endswith(";"):
                    continue
                line, statement = statement, ""
            else:
                line = text
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = pya.DBox(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("-"):
                words = line.split()
                master = words[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                x, y = float(place[1]) / units, float(place[2]) / units
                width, height = sizes[master]
                if place[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                kind = "sram" if master.startswith("fakeram") else "block" if master.startswith("lfc_") else "cell"
                boxes.append((kind, pya.DBox(x, y, x + width, y + height)))
            elif section == "BLOCKAGES" and "RECT" in line and "PLACEMENT" in line:
                values = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append(pya.DBox(values[0], values[1], values[2], values[3]))
    return die, boxes, blockages


sizes = lef_sizes(os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
die, boxes, blockages = def_boxes(def_file, sizes)  # noqa: F821 (set by -rd)

# One layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
top.shapes(layers["die"]).insert(die)
for kind, box in boxes:
    top.shapes(layers[kind]).insert(box)

# The keep-out is the placement blockage at a corner of the die
for box in blockages:
    if box.p1 == pya.DPoint(box.left, die.bottom) and box.right == die.right:
        top.shapes(layers["keepout"]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
kinds = list(COLOURS)
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    kind = kinds[props.source_layer - 1]
    props.fill_color = COLOURS[kind]
    props.frame_color = COLOURS[kind]
    props.dither_pattern = {"die": 1, "keepout": 5}.get(kind, 0)
    view.set_layer_properties(node, props)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 480, 640)  # noqa: F821

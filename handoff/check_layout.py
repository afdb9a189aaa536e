# -----------------------------------------------------------------------------
# check_layout.py
# GDS and LEF abstract read together, in KLayout
# -----------------------------------------------------------------------------
# Run in KLayout's batch mode with -rd gds=FILE -rd lef=FILE -rd ports=FILE
# (from ports.py) and -rd top=NAME. LAYER_MAP names the kit's KLayout
# technology, whose layer map both readers share. BLACK_BOXES lists the
# cells that may stay empty in the GDS, BLOCKS the hardened blocks that must
# not, each as NAME:COUNT.

import os
import re
import sys
from collections import Counter, defaultdict

import pya

# The kit's outline layer, which both readers map the die area to
OUTLINE = (235, 0)

failures = 0


def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    if not passed:
        failures += 1


def shapes_of(layout, cell, kind):
    # Boxes or labels by layer and datatype, as sets of comparable tuples
    found = defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if kind == "text" and shape.is_text():
                text = shape.text
                found[(info.layer, info.datatype)].add((text.string, text.x, text.y))
            elif kind == "box" and (shape.is_box() or shape.is_polygon()):
                found[(info.layer, info.datatype)].add(tuple(shape.bbox().to_s().split(";")))
    return found


def outline(layout, cell):
    boxes = [shape.bbox() for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) == OUTLINE
             for shape in cell.shapes(index).each()]
    if len(boxes) != 1:
        return None
    return boxes[0]


def edge_of(x, y, die):
    distances = {"S": y - die.bottom, "N": die.top - y, "W": x - die.left, "E": die.right - x}
    return min(distances, key=distances.get)


technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options

gds_layout = pya.Layout()
gds_layout.read(gds)  # noqa: F821 (set by -rd)
lef_layout = pya.Layout()
lef_layout.read(lef, options)  # noqa: F821
if abs(lef_layout.dbu - gds_layout.dbu) > 1e-9:
    print(f"FAIL units: LEF read at {lef_layout.dbu} um, GDS at {gds_layout.dbu} um")
    sys.exit(1)

with open(ports) as listing:  # noqa: F821
    port_bits = {line.split()[1]: line.split()[0] for line in listing if line.strip()}

# Names
gds_tops = [cell.name for cell in gds_layout.top_cells()]
lef_macros = re.findall(r"^\s*MACRO\s+(\S+)", open(lef).read(), re.MULTILINE)  # noqa: F821
report("names", gds_tops == [top] and lef_macros == [top],  # noqa: F821
       f"GDS top cells {gds_tops}, LEF macros {lef_macros}, netlist {top}")  # noqa: F821
if gds_tops != [top] or top not in lef_macros:  # noqa: F821
    sys.exit(1)
gds_top = gds_layout.cell(top)  # noqa: F821
lef_top = lef_layout.cell(top)  # noqa: F821

# Outline
gds_outline = outline(gds_layout, gds_top)
lef_outline = outline(lef_layout, lef_top)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())  # noqa: F821
lef_size = (float(size.group(1)), float(size.group(2))) if size else None
same_outline = (gds_outline is not None and lef_outline is not None and gds_outline == lef_outline
                and lef_size is not None
                and abs(gds_outline.width() * gds_layout.dbu - lef_size[0]) < 1e-6
                and abs(gds_outline.height() * gds_layout.dbu - lef_size[1]) < 1e-6
                and gds_outline.left == 0 and gds_outline.bottom == 0)
report("outline", same_outline,
       f"GDS {gds_outline.to_dtype(gds_layout.dbu) if gds_outline else 'none'}, "
       f"LEF {lef_outline.to_dtype(lef_layout.dbu) if lef_outline else 'none'}, SIZE {lef_size}")

# Pins
gds_boxes = shapes_of(gds_layout, gds_top, "box")
lef_boxes = shapes_of(lef_layout, lef_top, "box")
pin_layers = sorted({(info.layer, info.datatype) for info in lef_layout.layer_infos()
                     if info.name.endswith(".PIN")})
missing = sum(len(lef_boxes[key] - gds_boxes.get(key, set())) for key in pin_layers)
total = sum(len(lef_boxes[key]) for key in pin_layers)
report("pin-shapes", total > 0 and missing == 0,
       f"{total - missing} of {total} LEF pin shapes on {len(pin_layers)} layers are in the GDS")

gds_labels = shapes_of(gds_layout, gds_top, "text")
lef_labels = shapes_of(lef_layout, lef_top, "text")
label_layers = sorted(set(gds_labels) | set(lef_labels))
differ = [f"{key[0]}/{key[1]}" for key in label_layers
          if gds_labels.get(key, set()) != lef_labels.get(key, set())]
label_count = sum(len(lef_labels[key]) for key in lef_labels)
report("pin-labels", label_count > 0 and not differ,
       f"{label_count} labels in the LEF, GDS labels "
       + (f"differ on {' '.join(differ)}" if differ else "equal by name, place and layer"))

names = Counter(label for key in lef_labels for label, _, _ in lef_labels[key])
doubled = sorted(name for name, count in names.items() if count > 1)
signal_names = set(names) - {"VDD", "VSS"}
absent = sorted(set(port_bits) - signal_names)
extra = sorted(signal_names - set(port_bits))
report("ports", not absent and not extra and not doubled and {"VDD", "VSS"} <= set(names),
       f"{len(signal_names)} signal pins against {len(port_bits)} netlist port bits"
       + (f"; missing {' '.join(absent[:8])}" if absent else "")
       + (f"; not in the netlist {' '.join(extra[:8])}" if extra else "")
       + (f"; labelled twice {' '.join(doubled[:8])}" if doubled else "")
       + ("" if {"VDD", "VSS"} <= set(names) else "; no VDD or VSS pin"))

# Obstructions: every layer that the block routes on is closed outside the
# keep-out, the keep-out is open on every layer, and the layers above are
# left to the chip
lef_text = open(lef).read()  # noqa: F821
obstructions = defaultdict(list)
layer = None
for line in lef_text[lef_text.find("\n  OBS"):].splitlines()[1:]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer:
        obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    elif words[:1] == ["END"]:
        break

width, height = lef_size if lef_size else (0.0, 0.0)
share = float(os.environ.get("KEEPOUT_SHARE", "0.125"))
margin = 0.1
keepout = (width * (1 - share) + margin, 0.0, width, height * share - margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rectangles, bound):
    clipped = [(max(r[0], bound[0]), max(r[1], bound[1]), min(r[2], bound[2]), min(r[3], bound[3]))
               for r in rectangles]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered, reach = 0.0, None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


intruders = sorted(name for name, rectangles in obstructions.items()
                   if any(overlaps(rectangle, keepout) for rectangle in rectangles))
report("keepout", lef_size is not None and not intruders,
       f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um "
       + (f"obstructed on {' '.join(intruders)}" if intruders else "open on every layer"))

die_box = (0.0, 0.0, width, height)
outside = width * height - (width * share + margin) * (height * share + margin)
closed = os.environ.get("BLOCK_LAYERS", "").split()
short = [f"{name} {union_area(obstructions.get(name, []), die_box) / outside:.1%}" for name in closed
         if union_area(obstructions.get(name, []), die_box) < outside - 1e-3]
report("obstructions", bool(closed) and not short,
       f"{' '.join(closed)} closed outside the keep-out"
       + (f"; open in part: {', '.join(short)}" if short else ""))
above = sorted(set(obstructions) - set(closed)
               - {name for name in obstructions if not re.match(r"(M\d+|Pad)$", name)})
report("layers-above", not above,
       "no obstruction above " + (closed[-1] if closed else "the block's layers")
       + (f"; obstructed: {' '.join(above)}" if above else ""))

# Blocks merged, black boxes listed
children = Counter(gds_layout.cell(instance.cell_index).name for instance in gds_top.each_inst())
empty = sorted({gds_layout.cell(index).name for index in gds_top.called_cells()
                if gds_layout.cell(index).is_empty()})
allowed = os.environ.get("BLACK_BOXES", "").split()
report("black-boxes", set(empty) <= set(allowed),
       "empty cells: " + (" ".join(f"{name} ({children.get(name, 0)} at the top)" for name in empty)
                          or "none")
       + (f"; not allowed: {' '.join(sorted(set(empty) - set(allowed)))}"
          if set(empty) - set(allowed) else ""))
for entry in os.environ.get("BLOCKS", "").split():
    name, count = entry.split(":")
    cell = gds_layout.cell(name)
    filled = cell is not None and not cell.is_empty() and cell.child_instances() > 0
    report(f"block-{name}", filled and children.get(name, 0) == int(count),
           f"{children.get(name, 0)} instances (expected {count}), "
           + (f"{cell.child_instances()} child instances, {cell.dbbox()}" if cell else "no such cell"))

# Signal pins by edge and layer, for the datasheet
die = lef_outline if lef_outline is not None else lef_top.bbox()
groups = defaultdict(list)
for index in lef_layout.layer_indexes():
    info = lef_layout.get_info(index)
    for shape in lef_top.shapes(index).each():
        if not shape.is_text() or shape.text.string in ("VDD", "VSS"):
            continue
        x, y = shape.text.x, shape.text.y
        edge = edge_of(x, y, die)
        group = re.sub(r"\[\d+\]$", "", shape.text.string)
        groups[(group, edge, info.name.split(".")[0])].append(x if edge in "NS" else y)
print("pins: group, edge, layer, count, span along the edge (um)")
for (group, edge, layer), places in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
    print(f"pins: {group:12s} {edge} {layer:4s} {len(places):4d} "
          f"{min(places) * lef_layout.dbu:8.2f} {max(places) * lef_layout.dbu:8.2f}")

print(f"layout: {failures} failed")
sys.exit(1 if failures else 0)

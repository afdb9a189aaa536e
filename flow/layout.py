# -----------------------------------------------------------------------------
# layout.py
# DEF to PNG picture or merged GDS, in KLayout
# -----------------------------------------------------------------------------
# Run in KLayout's batch mode with -rd def_file=FILE and either -rd png=FILE or
# -rd gds=FILE. Kit paths come from the environment that the make rules set:
# LAYER_MAP (the kit's KLayout technology), TECH_LEF, CELL_LEFS, MACRO_LEFS
# and CELL_GDS.

import os
import re
import sys

import pya


def words(name):
    return os.environ.get(name, "").split()


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def read_def(path):
    # The kit's technology sets the database unit of its cell GDS, its layer
    # map and the LEF/DEF switches. Its own LEF list is relative to the DEF's
    # folder and drops the vias elsewhere, so absolute paths replace it.
    technology = pya.Technology()
    technology.load(os.environ["LAYER_MAP"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in
                        words("TECH_LEF") + words("CELL_LEFS") + words("MACRO_LEFS")]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def macro_names():
    names = set()
    for path in words("MACRO_LEFS"):
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def merge_cells(layout):
    top = layout.top_cell()

    # LEF abstracts give way to the cell layouts; DEF vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # A GDS of another database unit would be read unscaled, so stop on it
    for path in words("CELL_GDS"):
        dbu = layout.dbu
        layout.read(path)
        if abs(layout.dbu - dbu) > 1e-9:
            fail(f"{path} has a database unit of {layout.dbu} um, the DEF was read at {dbu} um")

    # Only SRAMs and blocks from MACRO_LEFS may stay empty (black boxes)
    black_boxes = macro_names()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    missing = [name for name in empty if name not in black_boxes]
    if missing:
        fail("cells without a layout: " + " ".join(missing))
    if empty:
        print("[INFO] black boxes: " + " ".join(empty))
    return top


def write_gds(layout, top, path):
    # The design's tree alone, without the unused library cells
    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def picture(layout, path):
    view = pya.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    top = view.cellview(index).layout().top_cell()
    view.cellview(index).cell = top
    view.add_missing_layers()
    view.max_hier()

    # Cell and SRAM outlines, supply straps and pins only
    shown = {(235, 0): "#3060c0", (50, 0): "#c0c0c0", (50, 251): "#d02020",
             (40, 251): "#d02020"}
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in shown
        if key in shown:
            props.fill_color = int(shown[key][1:], 16)
            props.frame_color = int(shown[key][1:], 16)
            props.dither_pattern = 1 if key == (235, 0) else 0
        view.set_layer_properties(layers, props)
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(path, 1600, 1800)


layout = read_def(def_file)  # noqa: F821 (set by -rd)
if "png" in globals():
    picture(layout, png)  # noqa: F821
if "gds" in globals():
    top = merge_cells(layout)
    write_gds(layout, top, gds)  # noqa: F821

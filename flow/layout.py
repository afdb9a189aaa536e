# -----------------------------------------------------------------------------
# layout.py
# DEF to PNG picture or merged GDS, in KLayout
# -----------------------------------------------------------------------------
# Run in KLayout's batch mode with -rd def_file=FILE and either -rd png=FILE or
# -rd gds=FILE. Kit paths come from the environment that the make rules set:
# TECH_LEF, CELL_LEFS, MACRO_LEFS and CELL_GDS.

import os

import pya

# Layers as the kit's KLayout technology numbers them
LAYERS = [
    ("BOUNDARY", 100, 0), ("DIEAREA", 235, 0),
    ("M1", 19, 0), ("M1.PIN", 19, 251), ("M1.LABEL", 19, 2),
    ("M2", 20, 0), ("M2.PIN", 20, 251), ("M2.LABEL", 20, 2),
    ("M3", 30, 0), ("M3.PIN", 30, 251), ("M3.LABEL", 30, 2),
    ("M4", 40, 0), ("M4.PIN", 40, 251), ("M4.LABEL", 40, 2),
    ("M5", 50, 0), ("M5.PIN", 50, 251), ("M5.LABEL", 50, 2),
    ("M6", 60, 0), ("M6.PIN", 60, 251), ("M6.LABEL", 60, 2),
    ("M7", 70, 0), ("M7.PIN", 70, 251), ("M7.LABEL", 70, 2),
    ("V0", 18, 0), ("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0),
    ("V4", 45, 0), ("V5", 55, 0), ("V6", 65, 0),
]


def words(name):
    return os.environ.get(name, "").split()


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = words("TECH_LEF") + words("CELL_LEFS") + words("MACRO_LEFS")
    config.read_lef_with_def = False
    config.layer_map = pya.LayerMap.from_string(
        "\n".join(f"{name} : {layer}/{datatype}" for name, layer, datatype in LAYERS))
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA : 235/0"
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_routing = True
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def merge_cells(layout):
    # Cell layouts replace the LEF abstracts; macros without a GDS keep them
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in words("CELL_GDS"):
        layout.read(path, options)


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
    merge_cells(layout)
    layout.write(gds)  # noqa: F821

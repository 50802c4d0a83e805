# ==========================================================================
# picture.py : layout picture of a placed or routed level, by KLayout
# ==========================================================================

import os
import pya

# Cell and macro outlines, and for a routed level its signal wires on the
# kit's layers and colours; the power straps would cover the rest.
# OpenROAD's own picture leaves out cells below a pixel.
routed = os.environ.get("ROUTED") == "1"
if routed:
    technology = pya.Technology()
    technology.load(os.environ["TECH"])
    options = technology.load_layout_options
else:
    options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_special_routing = False
config.produce_routing = routed
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(os.environ["DEF"], options, True)
if routed:
    view.load_layer_props(os.environ["LAYERS"], True)
    shown = ["%s drawing" % layer for layer in os.environ.get("SHOWN", "M4 M5 M6 M7").split()]
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        outline = properties.source.startswith("1000/0")
        properties.visible = outline or any(name in properties.name for name in shown)
        view.set_layer_properties(layer, properties)
        layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))

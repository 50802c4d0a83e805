# ==========================================================================
# picture.py : layout picture of a placed level, by KLayout
# ==========================================================================

import os
import pya

# Cell and macro outlines only: OpenROAD's own picture leaves out cells
# below a pixel, and wires and straps would cover them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_special_routing = False
config.produce_routing = False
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
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))

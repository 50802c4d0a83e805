# ==========================================================================
# picture.py : layout picture of a placed or routed level, by KLayout
# ==========================================================================

import os
import re
import pya

# A placed level shows its cell and macro outlines. A routed level shows
# its signal wires on the upper layers in grey, with the partitions'
# outlines, the macros and the clock nets on top of them. The power straps
# would cover the rest, and OpenROAD's own picture leaves out cells below a
# pixel.
routed = os.environ.get("ROUTED") == "1"
blocks = os.environ.get("BLOCKS", "").split()
macros = os.environ.get("MACROS", "").split()
trunk_layers = os.environ.get("TRUNK_LAYERS", "M6 M7").split()
branch_layers = os.environ.get("BRANCH_LAYERS", "M4 M5").split()
shown = os.environ.get("SHOWN", "M4 M5 M6 M7").split()

if routed:
    technology = pya.Technology()
    technology.load(os.environ["TECH"])
    options = technology.load_layout_options
else:
    options = pya.LoadLayoutOptions()
# LEF paths would count from the DEF's folder.
lef_files = [os.path.abspath(name) for name in os.environ["LEFS"].split()]
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_special_routing = False
config.produce_routing = routed and bool(shown)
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
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.load_layout(os.environ["DEF"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell


# --------------------------------------------------------------------------
# clock nets from the DEF
# --------------------------------------------------------------------------

# Wire segments of every net marked USE CLOCK, by layer, in microns.
def clock_wires(def_file, layers):
    wires = []
    units = 1000.0
    in_nets = False
    statement = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(def_file):
        if not in_nets:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if "+ USE CLOCK" not in text:
            continue
        for segment in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            layer = segment.split()[0]
            if layer not in layers or "RECT" in segment:
                continue
            x = y = None
            for raw_x, raw_y in point.findall(segment):
                next_x = x if raw_x == "*" else float(raw_x) / units
                next_y = y if raw_y == "*" else float(raw_y) / units
                if x is not None and (next_x, next_y) != (x, y):
                    wires.append((layer, x, y, next_x, next_y))
                x, y = next_x, next_y
    return wires


# --------------------------------------------------------------------------
# overlay layers
# --------------------------------------------------------------------------

# Clock wires are drawn a few pixels wide, so that they show at any size.
pixel = top.dbbox().width() / float(os.environ["WIDTH"])
wire_pixels = float(os.environ.get("WIRE_PIXELS", "3"))
overlay = {
    "die":        (layout.layer(1999, 0), "#808080", 1, 1),
    "partitions": (layout.layer(2000, 0), "#ffffff", 1, 3),
    "macros":     (layout.layer(2001, 0), "#4f6fb0", 0, 1),
    "branches":   (layout.layer(2002, 0), "#ff8c00", 0, 1),
    "trunk":      (layout.layer(2003, 0), "#ffff00", 0, 1),
}

# A hardened block drawn on its own shows its outline as a partition's.
outline = "partitions" if top.name in blocks else "die"
top.shapes(overlay[outline][0]).insert(top.dbbox())
def wire_box(x0, y0, x1, y1):
    half = wire_pixels / 2 * pixel
    return pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


for inst in top.each_inst():
    name = inst.cell.name
    if name in blocks:
        top.shapes(overlay["partitions"][0]).insert(inst.dbbox())
    elif name in macros:
        top.shapes(overlay["macros"][0]).insert(inst.dbbox())

# The macros inside a hardened block come from the block's own DEF, placed
# through each of its instances.
for entry in os.environ.get("BLOCK_DEFS", "").split():
    name, block_def = entry.split("=")
    block_options = pya.LoadLayoutOptions()
    block_options.lefdef_config.lef_files = [lef for lef in lef_files if os.path.basename(lef) != name + ".lef"]
    block_options.lefdef_config.produce_cell_outlines = True
    block_options.lefdef_config.produce_routing = False
    block_options.lefdef_config.produce_special_routing = False
    block_options.lefdef_config.macro_resolution_mode = 1
    block_layout = pya.Layout()
    block_layout.read(block_def, block_options)
    boxes = [inst.dbbox() for inst in block_layout.top_cell().each_inst() if inst.cell.name in macros]
    wires = clock_wires(block_def, trunk_layers + branch_layers) if routed else []
    for inst in top.each_inst():
        if inst.cell.name == name:
            for box in boxes:
                top.shapes(overlay["macros"][0]).insert(box.transformed(inst.dcplx_trans))
            for layer, x0, y0, x1, y1 in wires:
                kind = "trunk" if layer in trunk_layers else "branches"
                top.shapes(overlay[kind][0]).insert(wire_box(x0, y0, x1, y1).transformed(inst.dcplx_trans))

if routed:
    for layer, x0, y0, x1, y1 in clock_wires(os.environ["DEF"], trunk_layers + branch_layers):
        kind = "trunk" if layer in trunk_layers else "branches"
        top.shapes(overlay[kind][0]).insert(wire_box(x0, y0, x1, y1))

# --------------------------------------------------------------------------
# layer display
# --------------------------------------------------------------------------

if routed:
    view.load_layer_props(os.environ["LAYERS"], True)
    names = ["%s drawing" % layer for layer in shown]
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = any(name in properties.name for name in names)
        properties.fill_color = 0x505050
        properties.frame_color = 0x505050
        view.set_layer_properties(layer, properties)
        layer.next()

for kind in ["die", "macros", "partitions", "branches", "trunk"]:
    index, colour, pattern, width = overlay[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
    properties.name = kind
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))

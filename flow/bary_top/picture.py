# Top layout picture

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef")]


# Draw every macro from its LEF, since the FOREIGN names of the cells point at layouts that are not read
def def_options(extra_lefs):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs + extra_lefs
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    return options


# Read the routed top, and put the routed tile into the tile cell in place of its abstract
top = pya.Layout()
top.read(os.environ["TOP_DEF"], def_options([os.environ["TOP_TILE_LEF"]]))
tile = pya.Layout()
tile.read(os.environ["TOP_TILE_DEF"], def_options([]))
abstract = top.cell(tile.top_cell().name)
abstract.clear()
abstract.copy_tree(tile.top_cell())
print(f"picture: read {top.top_cell().name} and {tile.top_cell().name}")


def layer_named(name):
    return next(index for index in top.layer_indexes() if top.get_info(index).name == name)


# Sort the cell outlines into logic, flops and SRAMs, and keep the outlines of the die and the tiles alone
# Filler, decap and tap cells are left out, because they fill every free site and would hide the placement.
outline = layer_named("OUTLINE")
logic = top.layer("LOGIC")
flops = top.layer("FLOPS")
srams = top.layer("SRAMS")
for cell in top.each_cell():
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        cell.shapes(outline).clear()
    elif cell.name.startswith("SDFH"):
        cell.move(outline, flops)
    elif cell.name.startswith("fakeram"):
        cell.move(outline, srams)
    elif "_ASAP7_" in cell.name:
        cell.move(outline, logic)

# Keep the top's M7 wires, without the short pieces of the via stacks, which would cover the die in dots
wires = top.layer("WIRES")
for shape in top.top_cell().shapes(layer_named("M7")).each():
    box = shape.dbbox()
    if max(box.width(), box.height()) > 2.0:
        top.top_cell().shapes(wires).insert(shape)

# Set up the view: the SRAMs and wires under the cells, the outlines of the die and the tiles over them
# The picture is drawn at eight times its size and scaled down. Frames are drawn as wide as that scale, so that
# they stay one pixel wide, and the cells are drawn without frames.
scale = 8
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(top, False)
view.max_hier()
view.clear_layers()
styles = [
    (srams, 0xc8c8c8, 0, scale),
    (wires, 0xd070a8, 0, scale),
    (logic, 0x3f73b5, 0, 0),
    (flops, 0xf0a040, 0, 0),
    (outline, 0x404040, 1, scale),
]
for layer, color, dither, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)

# Draw the whole die and scale it down to 1000 pixels wide
# A cell is far smaller than a pixel. Drawn at the final size, every cell would fill whole pixels and the kind drawn
# last would cover its neighbours, while scaled down each pixel averages the cells under it.
die = top.top_cell().dbbox().enlarged(2, 2)
width = 1000
height = round(width * die.height() / die.width())
image = view.get_image_with_options(width * scale, height * scale, 1, 1, 0, die, False)
image = image.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

# Save with a palette of 256 colours, which keeps the file about a fifth of its size in full colour
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not image.save(os.environ["TOP_PICTURE"]):
    raise SystemExit(f"picture: could not write {os.environ['TOP_PICTURE']}")
print(f"picture: wrote {os.environ['TOP_PICTURE']}")

# ECO layout picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef"), os.environ["TOP_TILE_LEF"]]


# Placed cells of a DEF by name, with master and origin in database units
def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


# Read the ECO's top with every macro drawn from its LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
top = pya.Layout()
top.read(os.environ["ECO_DEF"], options)
units = top.dbu


def layer_named(name):
    return next(index for index in top.layer_indexes() if top.get_info(index).name == name)


# Sort the cell outlines into released logic, flops and SRAMs, as in the top's picture
outline = layer_named("OUTLINE")
logic = top.layer("LOGIC")
flops = top.layer("FLOPS")
srams = top.layer("SRAMS")
for cell in top.each_cell():
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        cell.shapes(outline).clear()
    elif cell.name.startswith(("SDFH", "DFF")):
        cell.move(outline, flops)
    elif cell.name.startswith("fakeram"):
        cell.move(outline, srams)
    elif "_ASAP7_" in cell.name:
        cell.move(outline, logic)

# Mark the cells that the ECO added, found as the placed cells of its DEF that the released DEF lacks
# With ECO_MARK_REPLACED set, a cell that became another kind of cell under its name (a flop that became a scan
# flop) counts as added too.
# With ECO_MARK_SWAPPED set, a cell that only changed its size or threshold voltage counts as well.
released = components(os.environ["RELEASED_DEF"])
replaced = os.environ.get("ECO_MARK_REPLACED") == "1"
swapped = os.environ.get("ECO_MARK_SWAPPED") == "1"
added = top.layer("ADDED")
sizes = {cell.name: cell.bbox() for cell in top.each_cell()}
count = 0
for name, (master, x, y, orient) in components(os.environ["ECO_DEF"]).items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    if name in released and not (replaced and re.sub(r"x\w+_ASAP7_75t_\w+$", "", released[name][0]) !=
                                 re.sub(r"x\w+_ASAP7_75t_\w+$", "", master)) and \
            not (swapped and released[name][0] != master):
        continue
    box = sizes[master]
    top.top_cell().shapes(added).insert(pya.Box(x, y, x + box.width(), y + box.height()))
    count += 1
print(f"picture: {count} cells added{' or swapped' if swapped else ''} by the ECO")

# Draw the top's logic strip around the scheduler, where the ECO's cells stand, with the added cells in red
scale = 4
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(top, False)
view.max_hier()
view.clear_layers()
for layer, color, dither, frame in ((srams, 0xc8c8c8, 0, scale), (logic, 0x9db8da, 0, 0), (flops, 0xf5c98f, 0, 0),
                                    (added, 0xd02020, 0, 0), (outline, 0x404040, 1, scale)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)

window = pya.DBox(*[float(value) for value in os.environ["ECO_WINDOW"].split()])
width = 800
height = round(width * window.height() / window.width())
image = view.get_image_with_options(width * scale, height * scale, 1, 1, 0, window, False)
image = image.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not image.save(os.environ["ECO_PICTURE"]):
    raise SystemExit(f"picture: could not write {os.environ['ECO_PICTURE']}")
print(f"picture: wrote {os.environ['ECO_PICTURE']}")

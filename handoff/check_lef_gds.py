#!/usr/bin/env python3
"""Every pin shape of a hand-off LEF against the GDS: the same layer, covered at the same place."""

import argparse
import re
import sys

import klayout.db as db

import views


def layer_map(path):
    """{name: (layer, datatype)} from the layer map of a KLayout technology file."""
    with open(path) as reader:
        text = reader.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    if not found:
        raise views.ViewError("%s has no layer map" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the platform's KLayout technology file")
    args = parser.parse_args()
    failures = []

    # Read the LEF pins, the layer map and the GDS cell
    try:
        macros = views.read_lef_pins(args.lef)
        layers = layer_map(args.layers)
    except (OSError, views.ViewError) as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1
    if args.design not in macros:
        print("FAIL %s: %s has no macro %s" % (args.name, args.lef, args.design))
        return 1
    macro = macros[args.design]
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.design)
    if cell is None:
        print("FAIL %s: %s has no cell %s" % (args.name, args.gds, args.design))
        return 1
    print("%s: %d pins of %s in %s, GDS cell %s at %g um a unit" % (args.name, len(macro["pins"]), args.design,
                                                                    args.lef, cell.name, layout.dbu))

    # Place the LEF outline on the GDS die area
    die_layer = layout.find_layer(*layers["DIEAREA"])
    if die_layer is None or cell.shapes(die_layer).is_empty():
        print("FAIL %s: the GDS has no die area shape" % args.name)
        return 1
    die = cell.shapes(die_layer).each().__next__().bbox()
    size = (round(die.width() * layout.dbu, 3), round(die.height() * layout.dbu, 3))
    if macro["size"] != size:
        failures.append("the LEF size %s differs from the GDS die area %s" % (macro["size"], size))

    # Take the shapes of the cell itself on each layer, pin purpose and drawing apart
    regions = {}

    def region(name):
        if name not in regions:
            index = layout.find_layer(*layers[name]) if name in layers else None
            regions[name] = db.Region(cell.shapes(index)).merged() if index is not None else db.Region()
        return regions[name]

    def box(shape):
        layer, x1, y1, x2, y2 = shape
        return db.Box(die.left + round(x1 / layout.dbu), die.bottom + round(y1 / layout.dbu),
                      die.left + round(x2 / layout.dbu), die.bottom + round(y2 / layout.dbu))

    # Find every pin shape on its layer's pin purpose, or for a supply pin on its drawing
    counts = {"pin": 0, "drawing": 0}
    for pin_name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            failures.append("pin %s has no shape in the LEF" % pin_name)
        for shape in pin["shapes"]:
            layer = shape[0]
            if layer not in layers or layer + ".PIN" not in layers:
                failures.append("pin %s is on %s, which the layer map lacks" % (pin_name, layer))
                continue
            target = db.Region(box(shape))
            if (target - region(layer + ".PIN")).is_empty():
                counts["pin"] += 1
            elif pin["use"] in ("POWER", "GROUND") and (target - region(layer)).is_empty():
                counts["drawing"] += 1
            else:
                failures.append("pin %s shape %s on %s is not covered in the GDS" % (
                    pin_name, " ".join("%g" % value for value in shape[1:]), layer))
    print("%s: %d shapes on pin purpose, %d supply shapes on drawing" % (args.name, counts["pin"],
                                                                          counts["drawing"]))

    # Find every drawn shape of a metal layer within the LEF's pins and obstructions of that layer
    # A layer that an obstruction covers whole needs no search, and neither does its content in the blocks below.
    outline = db.Box(die.left, die.bottom, die.right, die.top)
    metals = sorted(name for name in layers if re.match(r"^M\d+$", name))
    for metal in metals:
        covers = [box(shape) for shape in macro["obstructions"] if shape[0] == metal]
        if any(cover.contains(outline.p1) and cover.contains(outline.p2) for cover in covers):
            continue
        covers += [box(shape) for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == metal]
        index = layout.find_layer(*layers[metal])
        if index is None:
            continue
        drawn = db.Region(cell.begin_shapes_rec(index))
        outside = drawn - db.Region(covers)
        if not outside.is_empty():
            first = outside.bbox()
            failures.append("%d shapes on %s lie outside the LEF's pins and obstructions, within (%g %g) (%g %g)" % (
                outside.count(), metal, first.left * layout.dbu, first.bottom * layout.dbu,
                first.right * layout.dbu, first.top * layout.dbu))
        else:
            print("%s: every %s shape lies within the LEF's pins and obstructions" % (args.name, metal))

    if failures:
        for failure in failures[:20]:
            print("%s: %s" % (args.name, failure))
        print("FAIL %s: %d differences between the LEF and the GDS, first: %s" % (args.name, len(failures),
                                                                                failures[0]))
        return 1
    print("PASS %s: all %d shapes of %d pins lie in the GDS on their layers, and the LEF covers every metal shape" % (
        args.name, counts["pin"] + counts["drawing"], len(macro["pins"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())

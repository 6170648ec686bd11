#!/usr/bin/env python3
"""Utilization of the tile core and the top region."""

import argparse
import os

import layout

TARGETS = {"tile": 0.68, "top": 0.62}

# The project holds each level within 3 points of its target, either way.
TOLERANCE = 0.03


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs (default: the platform's)")
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = layout.expand(args.lef or layout.standard_cell_lefs(flow_home))
    print("%s: reading %d LEFs" % (args.name, len(lefs)))
    lef = layout.Lef(lefs)
    print("%s: reading %s" % (args.name, args.def_file))
    design = layout.Def(args.def_file)

    # Sum the standard cells that hold logic or taps, and the macros, without fill
    # At the top only what stands west of the tile array counts, so the port buffers along the tiles' result edges
    # and the cells in the channels are reported apart.
    cell_area = 0
    cells = 0
    macros = {}
    outside = 0
    outside_area = 0
    tiles = [place for master, place in design.components.values() if master == "bary_tile" and place]
    region_east = min(place[0] for place in tiles) if tiles else None
    for name, (master, place) in design.components.items():
        if master not in lef.macros:
            layout.fail(args.name, "no LEF for master %s of %s" % (master, name))
        if master == "bary_tile" or layout.FILL.match(master):
            continue
        if place is None:
            layout.fail(args.name, "%s is not placed" % name)
        width, height = lef.macros[master]["size"]
        if args.level == "top" and region_east is not None and place[0] >= region_east:
            outside += 1
            outside_area += width * height
            continue
        if lef.macros[master]["class"] == "BLOCK":
            macros[master] = macros.get(master, 0) + 1
        else:
            cells += 1
        cell_area += width * height
    if not cells:
        layout.fail(args.name, "no standard cells in %s" % args.def_file)

    # Divide by the tile's rows, or by the top region west of the tile array over the die height
    if args.level == "tile":
        region = design.row_area(lef)
        where = "core rows"
    else:
        if len(tiles) != 16:
            layout.fail(args.name, "%d placed tiles in %s, 16 expected" % (len(tiles), args.def_file))
        die = design.die
        region = (region_east - die[0]) * (die[3] - die[1])
        where = "top region %.3f by %.3f um" % ((region_east - die[0]) / 1000, (die[3] - die[1]) / 1000)
        print("%s: the region ends at the west edge of the tile array, x = %.3f um" % (args.name, region_east / 1000))
        print("%s: %d of the top's cells (%.1f um2) stand east of it and are not counted"
              % (args.name, outside, outside_area * 1e-6))
    if region <= 0:
        layout.fail(args.name, "the %s has no area" % where)

    utilization = cell_area / region
    target = TARGETS[args.level]
    passed = abs(utilization - target) <= TOLERANCE
    print("%s: %d standard cells%s, %.1f um2, over the %s, %.1f um2"
          % (args.name, cells,
             "".join(" and %d %s" % (count, master) for master, count in sorted(macros.items())),
             cell_area * 1e-6, where, region * 1e-6))
    layout.finish(args.name, passed, "utilization %.1f%%, target %.0f%% within %.0f points"
                  % (100 * utilization, 100 * target, 100 * TOLERANCE))


if __name__ == "__main__":
    layout.run(main)

#!/usr/bin/env python3
"""Tile-to-tile pins, channels and pin tracks at the top."""

import argparse
import os
import re

import layout

TILES_PER_ROW = 8
MAX_CHANNEL = 10000

# The top's tracks in nm: M4 at 12 + 48n in y, M5 at 12 + 48n in x
TRACK_START = 12
TRACK_PITCH = 48
TRACK_AXIS = {"M4": ("Y", 1), "M5": ("X", 0)}

REPEATER = re.compile(r"^(BUF|INV|HB)")


def centre_twice(rect, axis):
    return rect[axis] + rect[axis + 2]


def on_grid(rect, axis):
    return (centre_twice(rect, axis) - 2 * TRACK_START) % (2 * TRACK_PITCH) == 0


def side_of(rect, size):
    width, height = size
    if rect[0] == 0:
        return "west"
    if rect[2] == width:
        return "east"
    if rect[1] == 0:
        return "south"
    if rect[3] == height:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs (default: the platform's)")
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    args = parser.parse_args()

    lefs = layout.expand(args.lef or layout.standard_cell_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    print("%s: reading the tile LEF %s" % (args.name, args.tile_lef))
    lef = layout.Lef(lefs + [layout.readable(args.tile_lef)])
    print("%s: reading %s" % (args.name, args.def_file))
    design = layout.Def(args.def_file, sections=("COMPONENTS", "NETS"))
    if "bary_tile" not in lef.macros or lef.macros["bary_tile"]["size"] is None:
        layout.fail(args.name, "no macro bary_tile in %s" % args.tile_lef)
    tile_size = lef.macros["bary_tile"]["size"]
    failures = []

    # Check that the DEF's tracks are the grid that the pins are held to
    for layer, (axis, _) in TRACK_AXIS.items():
        grids = design.tracks.get((layer, axis), [])
        if not grids or any(start % TRACK_PITCH != TRACK_START or step != TRACK_PITCH for start, _, step in grids):
            layout.fail(args.name, "the top's %s tracks in %s are %s, not %d + %dn nm"
                        % (layer, axis, grids, TRACK_START, TRACK_PITCH))

    # Tile pins by side, in master coordinates
    pins = {}
    for pin, data in lef.macros["bary_tile"]["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if len(data["shapes"]) != 1:
            failures.append("pin %s has %d shapes" % (pin, len(data["shapes"])))
            continue
        layer, rect = data["shapes"][0]
        pins[pin] = (layer, rect, side_of(rect, tile_size))
    west = sorted(pin for pin, (_, _, side) in pins.items() if side == "west")
    east = sorted(pin for pin, (_, _, side) in pins.items() if side == "east")
    print("%s: tile %.3f by %.3f um, %d signal pins, %d west and %d east"
          % (args.name, tile_size[0] / 1000, tile_size[1] / 1000, len(pins), len(west), len(east)))

    # Find the tiles and their rows
    tiles = {}
    for name, (master, place) in design.components.items():
        if master != "bary_tile":
            continue
        found = re.match(r"^gen_tile\[(\d+)\]\.u_tile$", name)
        if not found or place is None:
            layout.fail(args.name, "tile %s has no index or no place" % name)
        tiles[int(found.group(1))] = (name, place)
    if sorted(tiles) != list(range(2 * TILES_PER_ROW)):
        layout.fail(args.name, "tiles %s in the DEF, 0 to 15 expected" % sorted(tiles))
    rows = [[tiles[row * TILES_PER_ROW + position] for position in range(TILES_PER_ROW)] for row in (0, 1)]
    for row, orient in ((0, "N"), (1, "FS")):
        for name, place in rows[row]:
            if place[2] != orient:
                failures.append("%s is placed %s, not %s" % (name, place[2], orient))

    def placed(tile, pin):
        name, place = tile
        layer, rect, _ = pins[pin]
        return layer, layout.place_rect(rect, place[:2], place[2], tile_size)

    # Channels between the tiles of a row and between the rows
    gaps = []
    for row in rows:
        if len({place[1] for _, place in row}) != 1:
            failures.append("the row of %s is not on one y origin" % row[0][0])
        for (west_name, west_place), (east_name, east_place) in zip(row, row[1:]):
            gaps.append((east_place[0] - west_place[0] - tile_size[0], "%s to %s" % (west_name, east_name)))
    south_top = max(place[1] for _, place in rows[0]) + tile_size[1]
    north_bottom = min(place[1] for _, place in rows[1])
    gaps.append((north_bottom - south_top, "central channel"))
    for width, where in gaps:
        if not 0 < width <= MAX_CHANNEL:
            failures.append("%s is %.3f um wide" % (where, width / 1000))
    row_gaps = [width for width, _ in gaps[:-1]]
    print("%s: gaps in the rows %.3f to %.3f um, central channel %.3f um, limit 10 um"
          % (args.name, min(row_gaps) / 1000, max(row_gaps) / 1000, gaps[-1][0] / 1000))

    # Every pin of every tile on the top's M4 or M5 grid
    off_grid = []
    for tile in tiles.values():
        for pin in pins:
            layer, rect = placed(tile, pin)
            if layer not in TRACK_AXIS or not on_grid(rect, TRACK_AXIS[layer][1]):
                off_grid.append("%s/%s (%s)" % (tile[0], pin, layer))
    print("%s: %d of %d tile pins on the top's M4 (y) and M5 (x) tracks"
          % (args.name, 16 * len(pins) - len(off_grid), 16 * len(pins)))
    if off_grid:
        failures.append("%d pins off the grid, first %s" % (len(off_grid), " ".join(off_grid[:4])))

    # Connectivity of the tile pins through the top's repeaters
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net

    def far_ends(net, seen):
        ends = []
        for instance, pin in design.nets.get(net, []):
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            master = design.components.get(instance, (None, None))[0]
            if master and REPEATER.match(master):
                other = "Y" if pin == "A" else "A"
                seen.add((instance, other))
                next_net = pin_net.get((instance, other))
                if next_net:
                    ends.extend(far_ends(next_net, seen))
            else:
                ends.append((instance, pin))
        return ends

    # Pair each west pin with the east pin of its west neighbour
    pairs = 0
    through_cells = 0
    unconnected = []
    mismatched = []
    for row in rows:
        for position in range(1, TILES_PER_ROW):
            tile, neighbour = row[position], row[position - 1]
            for pin in west:
                net = pin_net.get((tile[0], pin))
                if net is None:
                    unconnected.append("%s/%s" % (tile[0], pin))
                    continue
                ends = far_ends(net, {(tile[0], pin)})
                if not ends:
                    unconnected.append("%s/%s" % (tile[0], pin))
                    continue
                partners = [(instance, other) for instance, other in ends if instance == neighbour[0]]
                if len(partners) != 1 or pins.get(partners[0][1], (None, None, None))[2] != "east":
                    mismatched.append("%s/%s reaches %s" % (tile[0], pin, " ".join("%s/%s" % end for end in ends)))
                    continue
                partner = partners[0][1]
                if pin_net.get((neighbour[0], partner)) != net:
                    through_cells += 1
                west_layer, west_rect = placed(tile, pin)
                east_layer, east_rect = placed(neighbour, partner)
                if west_layer != east_layer or west_layer not in TRACK_AXIS:
                    mismatched.append("%s/%s on %s, %s/%s on %s"
                                      % (tile[0], pin, west_layer, neighbour[0], partner, east_layer))
                    continue
                axis = TRACK_AXIS[west_layer][1]
                if centre_twice(west_rect, axis) != centre_twice(east_rect, axis):
                    mismatched.append("%s/%s at %.3f um, %s/%s at %.3f um" % (
                        tile[0], pin, centre_twice(west_rect, axis) / 2000,
                        neighbour[0], partner, centre_twice(east_rect, axis) / 2000))
                    continue
                pairs += 1
    print("%s: %d west pins on the layer and track of their west neighbour's east pin" % (args.name, pairs))
    if through_cells:
        print("%s: note: %d of these hops pass through the top's repeaters" % (args.name, through_cells))
    if unconnected:
        print("%s: note: %d west pins of tiles 1 to 7 connect to nothing (%s)"
              % (args.name, len(unconnected), ", ".join(sorted({u.split("/")[1] for u in unconnected}))))
    if mismatched:
        names = sorted({fault.split()[0].split("/")[1].split("[")[0] for fault in mismatched})
        failures.append("%d hops off their twin (%s), first %s"
                        % (len(mismatched), " ".join(names), "; ".join(mismatched[:2])))

    # The launch side of tile 0 of each row
    # The ring passes from the south row's return straight into the north row, between the two first tiles.
    launch_pins = 0
    between_rows = 0
    first_tiles = {rows[0][0][0], rows[1][0][0]}
    tile_names = {name for name, _ in tiles.values()}
    for row in rows:
        tile = row[0]
        for pin in west:
            net = pin_net.get((tile[0], pin))
            ends = far_ends(net, {(tile[0], pin)}) if net else []
            if not ends:
                failures.append("%s/%s, on the launch side, connects to nothing" % (tile[0], pin))
            elif all(instance in first_tiles for instance, _ in ends):
                between_rows += 1
            elif any(instance in tile_names for instance, _ in ends):
                failures.append("%s/%s reaches another tile and the top's logic at once" % (tile[0], pin))
            else:
                launch_pins += 1
    print("%s: %d west pins of the rows' first tiles reach the top's own logic, %d join the two first tiles"
          % (args.name, launch_pins, between_rows))

    # Wires at the tile pins, once routed: each leaves its pin on the pin's layer along its track
    if not design.wires:
        print("%s: note: the DEF is not routed, so the wires at the pins were not checked" % args.name)
    else:
        jogged = check_wires(design, rows, west, east, placed,
                             {end: net for end, net in pin_net.items() if len(design.nets[net]) > 1})
        print("%s: %d hop and launch pins left by a wire off their layer or track" % (args.name, len(jogged)))
        if jogged:
            failures.append("%d pins with a jog at the pin, first %s" % (len(jogged), " ".join(jogged[:4])))

    for failure in failures:
        print("%s: %s" % (args.name, failure))
    layout.finish(args.name, not failures, "%d hops on their twin's track, %d launch pins, widest channel %.3f um"
                  "%s" % (pairs, launch_pins, max(width for width, _ in gaps) / 1000,
                          ", %d fault%s" % (len(failures), "s" if len(failures) > 1 else "") if failures else ""))


def check_wires(routed, rows, west, east, placed, pin_net):
    """Pins whose net has no wire on the pin's layer along its track over the pin."""
    wanted = {}
    for row in rows:
        for position, tile in enumerate(row):
            names = list(west) + (list(east) if position < TILES_PER_ROW - 1 else [])
            for pin in names:
                net = pin_net.get((tile[0], pin))
                if net is not None:
                    wanted.setdefault(net, []).append((tile, pin))
    segments = {}
    for net, layer, _, points, via in routed.wires:
        if net in wanted and via is None and points is not None:
            segments.setdefault(net, []).append((layer, points))
    jogged = []
    for net, ends in wanted.items():
        for tile, pin in ends:
            layer, rect = placed(tile, pin)
            axis = TRACK_AXIS.get(layer, (None, 1))[1]
            centre = centre_twice(rect, axis)
            fine = False
            for wire_layer, ((x1, y1), (x2, y2)) in segments.get(net, []):
                if wire_layer != layer:
                    continue
                if axis == 1 and y1 == y2 and 2 * y1 == centre and min(x1, x2) <= rect[2] and max(x1, x2) >= rect[0]:
                    fine = True
                elif axis == 0 and x1 == x2 and 2 * x1 == centre and min(y1, y2) <= rect[3] and max(y1, y2) >= rect[1]:
                    fine = True
                if fine:
                    break
            if not fine:
                jogged.append("%s/%s" % (tile[0], pin))
    return jogged


if __name__ == "__main__":
    layout.run(main)

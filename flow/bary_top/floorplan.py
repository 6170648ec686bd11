#!/usr/bin/env python3
"""Top outline and macro origins."""

import argparse
import glob
import math
import os
import re
import sys

# Platform tracks in nm: M4 runs in x at 12 + 48n in y, M5 in y at 12 + 48n in x
TRACK_PITCH = 48
ROW_HEIGHT = 270
SITE_WIDTH = 54

# Spacing targets in nm
TILE_GAP = 2000
CHANNEL = 5400
EDGE_MARGIN = 2700
LOGIC_STRIP = 8000

# SRAM column from south to north: the low halves of pairs 3 to 0, then the high halves of pairs 0 to 3
# Pair 0 takes its address straight from the scheduler, so both its SRAMs sit at mid-height beside the logic. Each
# launch register bit then has its four sources within one half of the column.
SRAM_ORDER = [6, 4, 2, 0, 1, 3, 5, 7]

# Three M4 tracks between SRAMs in the column keep the wire to one SRAM's lowest pin clear of the obstruction below.
SRAM_GAP = 144

# Supply straps of the top's own grid on M6 and M8: VDD and VSS side by side, one pair every 2.7 um
STRAP_WIDTH = 288
STRAP_SPACING = 96
STRAP_PITCH = 2700
STRAP_CLEARANCE = 270
M5_STRAP_WIDTH = 120

UTILIZATION = 0.62
# Scan flops, port and hold buffers and repair add to the synthesized cells before placement is done.
CELL_GROWTH = 1.3


def macro_size(lef, name):
    """SIZE of one macro in a LEF file, in nm."""
    text = open(lef).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not found:
        sys.exit("floorplan: no macro %s in %s" % (name, lef))
    return round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)


def supply_straps(lef, name, layer):
    """Lower and upper edges in nm of a macro's supply pin rectangles on one layer, by net."""
    text = open(lef).read()
    body = re.search(r"MACRO\s+%s\b(.*?)\nEND\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S).group(1)
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(r"PIN\s+%s\b(.*?)END\s+%s\b" % (net, net), body, re.S)
        if not pin:
            sys.exit("floorplan: %s has no %s pin" % (name, net))
        edges = []
        current = None
        for line in pin.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
            if found and current == layer:
                edges.append((round(float(found.group(2)) * 1000), round(float(found.group(4)) * 1000)))
        straps[net] = sorted(edges)
    return straps


def strap_pattern(edges):
    """First lower edge, width and pitch of evenly spaced straps."""
    widths = {high - low for low, high in edges}
    pitches = {b[0] - a[0] for a, b in zip(edges, edges[1:])}
    if len(widths) != 1 or len(pitches) != 1:
        sys.exit("floorplan: the tile's supply straps are not evenly spaced")
    return edges[0][0], widths.pop(), pitches.pop()


def first_pin_centre(lef, name):
    """Centre y in nm of the first signal pin rectangle of a macro."""
    text = open(lef).read()
    body = re.search(r"MACRO\s+%s\b(.*?)\nEND\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S).group(1)
    pin = re.search(r"USE\s+SIGNAL\s*;.*?RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body, re.S)
    return round((float(pin.group(1)) + float(pin.group(2))) * 500)


def cell_areas(lefs):
    """Area in um2 of every standard cell in the LEF files."""
    areas = {}
    for lef in lefs:
        text = open(lef).read()
        for found in re.finditer(r"MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[found.group(1)] = float(found.group(2)) * float(found.group(3))
    return areas


def netlist_area(netlist, areas):
    """Standard cell area of a flat netlist, and the count of cells."""
    total = 0.0
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) in areas:
                total += areas[found.group(1)]
                count += 1
    if not count:
        sys.exit("floorplan: no standard cells found in %s" % netlist)
    return total, count


def round_up(value, step):
    return int(math.ceil(value / step) * step)


def strap_pairs(offset, low, high):
    """Whether a strap pair at offset + k * pitch lies between low and high with its clearance."""
    span = 2 * STRAP_WIDTH + STRAP_SPACING
    first = offset + STRAP_PITCH * math.ceil((low + STRAP_CLEARANCE - offset) / STRAP_PITCH)
    return first + span + STRAP_CLEARANCE <= high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lefs", required=True, help="glob of the standard cell LEFs")
    parser.add_argument("--tile-m5-straps", required=True, help="the tile's M5 strap pairs: offset,pitch,width in um")
    parser.add_argument("--tcl", required=True, help="geometry for the layout scripts")
    parser.add_argument("--make", required=True, help="outline for the flow's settings")
    args = parser.parse_args()

    tile_width, tile_height = macro_size(args.tile_lef, "bary_tile")
    straps = supply_straps(args.tile_lef, "bary_tile", "M6")
    vdd_low, tile_strap_width, tile_strap_pitch = strap_pattern(straps["VDD"])
    vss_low = strap_pattern(straps["VSS"])[0]

    # The mirrored tile's straps, from its own lower edge
    mirrored = {net: sorted((tile_height - high, tile_height - low) for low, high in edges)
                for net, edges in straps.items()}
    mirrored_vdd = strap_pattern(mirrored["VDD"])[0]
    mirrored_vss = strap_pattern(mirrored["VSS"])[0]
    cell_area, cell_count = netlist_area(args.netlist, cell_areas(glob.glob(args.cell_lefs)))
    print("floorplan: tile %.3f x %.3f um" % (tile_width / 1000, tile_height / 1000))
    print("floorplan: %d synthesized cells, %.1f um2" % (cell_count, cell_area))

    # Rows of tiles
    # Every x origin is a multiple of the M5 track pitch. The tile pitch is also a multiple of the tile's own M5
    # strap pitch, so one pattern of top straps in the margins and the channel keeps clear of every tile's pins.
    m5_offset, m5_pitch, m5_pair = (round(float(value) * 1000) for value in args.tile_m5_straps.split(","))
    step = TRACK_PITCH * m5_pitch // math.gcd(TRACK_PITCH, m5_pitch)
    gap = round_up(tile_width + TILE_GAP, step) - tile_width
    tile_pitch = tile_width + gap
    south_y = round_up(EDGE_MARGIN, TRACK_PITCH)

    # The mirrored row's pins land at its origin plus the tile height minus their own y, so the north row's
    # origin plus the tile height must be 24 nm modulo 48 nm.
    channel = CHANNEL
    while (south_y + 2 * tile_height + channel) % TRACK_PITCH != 24:
        channel += 1
    north_y = south_y + tile_height + channel
    height = round_up(north_y + tile_height + EDGE_MARGIN, ROW_HEIGHT)

    # SRAM column: one row above the core's lower edge, every pin on an M4 track, the die just tall enough
    sram_width, sram_height = macro_size(args.sram_lef, "fakeram_256x64")
    sram_pin = first_pin_centre(args.sram_lef, "fakeram_256x64")
    column_y = ROW_HEIGHT
    column_y += (TRACK_PITCH - (column_y + sram_pin - 12) % TRACK_PITCH) % TRACK_PITCH
    column_top = column_y + len(SRAM_ORDER) * sram_height + (len(SRAM_ORDER) - 1) * SRAM_GAP
    height = max(height, round_up(column_top + ROW_HEIGHT, ROW_HEIGHT))

    # Share the height that the column adds between the two outer margins, on the rows' track rules
    spare = height - (north_y + tile_height + EDGE_MARGIN)
    shift = (spare // 2) // TRACK_PITCH * TRACK_PITCH
    south_y += shift
    north_y += shift

    # Place the strap pairs so that each margin and the channel get one
    free_spans = [(0, south_y), (south_y + tile_height, north_y), (north_y + tile_height, height)]
    strap_offset = None
    for offset in range(0, STRAP_PITCH, 12):
        if all(strap_pairs(offset, low, high) for low, high in free_spans):
            strap_offset = offset
            break
    if strap_offset is None:
        sys.exit("floorplan: no strap offset puts a VDD and VSS pair into both margins and the channel")

    # Top region: the SRAM column, then a strip of logic, at the utilization that the specification gives with the
    # SRAMs counted in, as the placement's utilization counts them
    needed = (CELL_GROWTH * cell_area * 1e6 + 8 * sram_width * sram_height) / UTILIZATION / height
    top_width = round_up(max(needed, sram_width + LOGIC_STRIP), TRACK_PITCH)
    tile_x = [top_width + i * tile_pitch for i in range(8)]
    array_east = tile_x[-1] + tile_width
    width = round_up(array_east + gap, TRACK_PITCH)

    # SRAM y origins in index order
    sram_y = [column_y + SRAM_ORDER.index(index) * (sram_height + SRAM_GAP) for index in range(len(SRAM_ORDER))]

    utilization = (CELL_GROWTH * cell_area * 1e6 + 8 * sram_width * sram_height) / (top_width * height)
    print("floorplan: die %.3f x %.3f um, top region %.3f um wide, utilization %.1f%% expected"
          % (width / 1000, height / 1000, top_width / 1000, 100 * utilization))
    if needed < sram_width + LOGIC_STRIP:
        print("floorplan: the logic strip's minimum width sets the top region, so its utilization stays under %.0f%%"
              % (100 * UTILIZATION))
    print("floorplan: tile gap %.3f um, channel %.3f um, rows at y %.3f and %.3f um"
          % (gap / 1000, channel / 1000, south_y / 1000, north_y / 1000))

    def um(value):
        return "%.3f" % (value / 1000)

    with open(args.tcl, "w") as handle:
        handle.write("# Top geometry, written by flow/bary_top/floorplan.py\n")
        handle.write("set top_die {0 0 %s %s}\n" % (um(width), um(height)))
        handle.write("set top_region_width %s\n" % um(top_width))
        handle.write("set tile_x {%s}\n" % " ".join(um(x) for x in tile_x))
        handle.write("set tile_y {%s %s}\n" % (um(south_y), um(north_y)))
        handle.write("set tile_gap %s\n" % um(gap))
        handle.write("set tile_channel %s\n" % um(channel))
        handle.write("set sram_x 0.000\n")
        handle.write("set sram_y {%s}\n" % " ".join(um(y) for y in sram_y))
        handle.write("set strap_width %s\n" % um(STRAP_WIDTH))
        handle.write("set strap_spacing %s\n" % um(STRAP_SPACING))
        handle.write("set strap_pitch %s\n" % um(STRAP_PITCH))
        # The grid generator counts each pattern's offset to the centre of its first strap.
        handle.write("set strap_offset %s\n" % um(strap_offset + STRAP_WIDTH // 2))
        handle.write("set m5_offset %s\n" % um((tile_x[0] + m5_offset + M5_STRAP_WIDTH // 2) % m5_pitch))
        handle.write("set m5_pitch %s\n" % um(m5_pitch))
        handle.write("set m5_pair %s\n" % um(m5_pair))
        handle.write("set tile_strap_width %s\n" % um(tile_strap_width))
        handle.write("set tile_strap_pitch %s\n" % um(tile_strap_pitch))
        half = tile_strap_width // 2
        handle.write("set tile_strap_offset {R0 {%s %s} MX {%s %s}}\n"
                     % (um(vdd_low + half), um(vss_low + half), um(mirrored_vdd + half), um(mirrored_vss + half)))
        handle.write("set utilization_target %.2f\n" % UTILIZATION)

    with open(args.make, "w") as handle:
        handle.write("# Top outline, written by flow/bary_top/floorplan.py\n")
        handle.write("export DIE_AREA = 0 0 %s %s\n" % (um(width), um(height)))
        # Rows end at the tile array's east edge, since the strip beyond it holds only wires, and one row short of
        # the north and south edges, so that no rail lies on the die's edge.
        core_east = round_up(array_east, SITE_WIDTH)
        handle.write("export CORE_AREA = 0 %s %s %s\n" % (um(ROW_HEIGHT), um(core_east), um(height - ROW_HEIGHT)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Tile pin placement."""

import argparse
import re
import sys

# Platform tracks in nm: M4 runs in x at 12 + 48n in y, M5 in y at 12 + 48n in x
TRACK_OFFSET = 12
TRACK_PITCH = 48
PIN_WIDTH = 24
PIN_LENGTH = 192
EDGE_MARGIN = 1000

NORTH_PINS = ["test_mode", "scan_en", "rst_n", "clk", "ring_clk", "ring_rst_n"]


def read_ports(netlist, top):
    """Return {name: width} of the top module's ports, in declaration order."""
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", line)
            if found:
                msb = int(found.group(2)) if found.group(2) else 0
                lsb = int(found.group(3)) if found.group(3) else 0
                ports[found.group(4)] = (min(msb, lsb), max(msb, lsb), found.group(2) is not None)
    if not ports:
        sys.exit("pins: no ports of %s in %s" % (top, netlist))
    return ports


def bits(ports, name):
    low, high, vector = ports[name]
    if not vector:
        return [name]
    return ["%s[%d]" % (name, i) for i in range(low, high + 1)]


def spread(tracks, count):
    """Pick count tracks evenly from a sorted list."""
    if count > len(tracks):
        sys.exit("pins: %d pins on %d free tracks" % (count, len(tracks)))
    if count == 1:
        return [tracks[len(tracks) // 2]]
    return [tracks[round(i * (len(tracks) - 1) / (count - 1))] for i in range(count)]


def free_tracks(length, keepouts):
    """Track positions in nm along an edge, clear of the margins and of the keep-out spans."""
    tracks = []
    position = TRACK_OFFSET
    while position < length:
        inside = EDGE_MARGIN <= position <= length - EDGE_MARGIN
        blocked = any(low <= position <= high for low, high in keepouts)
        if inside and not blocked:
            tracks.append(position)
        position += TRACK_PITCH
    return tracks


def strap_keepouts(length, offset, pitch, width):
    """Spans in nm under the vertical supply straps, with one track of clearance."""
    spans = []
    position = offset
    while position < length:
        spans.append((position - TRACK_PITCH, position + width + TRACK_PITCH))
        position += pitch
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bary_tile")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--straps", required=True, help="M5 strap pairs: first west edge, pitch, pair width in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = round(args.width * 1000)
    height = round(args.height * 1000)
    if width % TRACK_PITCH or height % TRACK_PITCH:
        sys.exit("pins: the outline must be a multiple of %d nm" % TRACK_PITCH)
    strap_offset, strap_pitch, strap_width = (round(float(v) * 1000) for v in args.straps.split(","))
    ports = read_ports(args.netlist, args.top)

    # Pair each west bit with its east twin
    def twins(west, east):
        return list(zip(bits(ports, west), bits(ports, east)))

    packet = []
    for field in ["data", "dest", "sop", "valid"]:
        packet += twins("pkt_in_" + field, "pkt_out_" + field)
    # The east neighbour's credit_out[j] arrives on credit_in[j], so those two share a track
    credit = [("credit_out[%d]" % i, east) for i, east in enumerate(bits(ports, "credit_in"))]
    credit += [("credit_out[7]", None)]
    ring = []
    for field in ["data", "valid"]:
        ring += twins("ring_fwd_in_" + field, "ring_fwd_out_" + field)
    for field in ["data", "valid"]:
        ring += twins("ring_ret_out_" + field, "ring_ret_in_" + field)
    scan = twins("scan_in", "scan_out")

    # Order the west edge from south to north
    # Each core chain's pins sit at the middle of the band of the tile that the chain covers, and the ring chain's
    # among the ring pins.
    ring.insert(len(ring) // 2, scan[-1])
    side = packet + credit + ring
    core_chains = scan[:-1]
    count = len(side)
    for k in reversed(range(len(core_chains))):
        side.insert(round((k + 0.5) / len(core_chains) * count), core_chains[k])

    # Place the west and east pins on shared M4 tracks
    commands = []
    tracks = spread(free_tracks(height, []), len(side))
    for (west, east), y in zip(side, tracks):
        commands.append(("M4", west, PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))
        if east is not None:
            commands.append(("M4", east, width - PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))

    # Place the south pins on M5, clear of the straps
    keepouts = strap_keepouts(width, strap_offset, strap_pitch, strap_width)
    south = bits(ports, "res_valid") + bits(ports, "res_ready") + bits(ports, "res_last") + bits(ports, "res_data")
    for name, x in zip(south, spread(free_tracks(width, keepouts), len(south))):
        commands.append(("M5", name, x, PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH))

    # Place the north pins on M5 around the middle, clock in the centre
    free = free_tracks(width, keepouts)
    middle = min(range(len(free)), key=lambda i: abs(free[i] - width / 2))
    centre = NORTH_PINS.index("clk")
    for i, name in enumerate(NORTH_PINS):
        x = free[middle + 8 * (i - centre)]
        commands.append(("M5", name, x, height - PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH))

    # Check that every port has exactly one place
    placed = [command[1] for command in commands]
    expected = [bit for name in ports for bit in bits(ports, name)]
    missing = sorted(set(expected) - set(placed))
    if missing or len(placed) != len(set(placed)):
        sys.exit("pins: unplaced or repeated pins: %s" % " ".join(missing[:10]))

    with open(args.out, "w") as handle:
        handle.write("# Tile pins, written by flow/bary_tile/pins.py\n")
        for layer, name, x, y, w, h in commands:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}\n"
                         % (name, layer, x / 1000, y / 1000, w / 1000, h / 1000))
    print("pins: %d pins, %d west and east pairs" % (len(commands), len(side)))


if __name__ == "__main__":
    main()

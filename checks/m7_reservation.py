#!/usr/bin/env python3
"""M7 tracks reserved for the chip."""

import argparse
import os

import layout

# M7 runs vertically on x = 16 + 64n nm, and the tracks with n a multiple of 3 belong to the chip over the whole
# outline (integration notes, section Reserved tracks).
TRACK_START = 16
TRACK_PITCH = 64
RESERVED_EVERY = 3
LAYER = "M7"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    args = parser.parse_args()

    print("%s: reading %s" % (args.name, args.tech_lef))
    tech = layout.Lef([args.tech_lef])
    print("%s: reading %s" % (args.name, args.def_file))
    design = layout.Def(args.def_file, sections=("BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"))
    if LAYER not in tech.layers or "width" not in tech.layers[LAYER]:
        layout.fail(args.name, "no %s width in %s" % (LAYER, args.tech_lef))
    half = tech.layers[LAYER]["width"] // 2
    x_low, y_low, x_high, y_high = design.die
    failures = []

    # Reserved tracks over the outline, and the router's own M7 tracks
    reserved = [x for x in range(TRACK_START, x_high + 1, TRACK_PITCH * RESERVED_EVERY) if x >= x_low]
    router_tracks = set()
    for start, count, step in design.tracks.get((LAYER, "X"), []):
        router_tracks.update(start + i * step for i in range(count))
    off_grid = sorted(x for x in router_tracks if (x - TRACK_START) % TRACK_PITCH)
    if not router_tracks:
        failures.append("the DEF has no %s tracks in x" % LAYER)
    if off_grid:
        failures.append("%d router tracks off 16 + 64n nm, first x = %d nm" % (len(off_grid), off_grid[0]))
    print("%s: %d reserved tracks at x = %d + %dm nm over the die, %.3f um wide"
          % (args.name, len(reserved), TRACK_START, TRACK_PITCH * RESERVED_EVERY, (x_high - x_low) / 1000))

    # A reserved track is kept free by routing blockages over the whole die height, or by having no router track
    spans = {}
    for kind, _, (bx1, by1, bx2, by2) in design.blockages:
        if kind != LAYER:
            continue
        first = TRACK_START + TRACK_PITCH * RESERVED_EVERY * max(0, -(-(bx1 + half - TRACK_START) //
                                                                     (TRACK_PITCH * RESERVED_EVERY)))
        for x in range(first, bx2 - half + 1, TRACK_PITCH * RESERVED_EVERY):
            spans.setdefault(x, []).append((by1, by2))
    blocked = 0
    trackless = 0
    open_tracks = []
    for x in reserved:
        if covers(spans.get(x, []), y_low, y_high):
            blocked += 1
        elif x not in router_tracks:
            trackless += 1
        else:
            open_tracks.append(x)
    print("%s: %d blocked over the whole height, %d without a router track, %d open"
          % (args.name, blocked, trackless, len(open_tracks)))
    if open_tracks:
        failures.append("%d reserved tracks neither blocked nor off the router's grid, first x = %.3f um"
                        % (len(open_tracks), open_tracks[0] / 1000))

    # Shapes on M7 from the wiring, once routed, and from the supply grid
    wires_note = "signal wires not checked (not routed)"
    if not design.wires:
        print("%s: note: the DEF has no signal wiring, so signal wires were not checked" % args.name)
    else:
        signal_hits, signal_shapes = shapes_on_reserved(design.wires, design, tech, half)
        print("%s: %d signal shapes on M7, %d on a reserved track" % (args.name, signal_shapes, len(signal_hits)))
        if signal_hits:
            failures.append("%d signal shapes on reserved tracks, first %s" % (len(signal_hits), signal_hits[0]))
        wires_note = "%d M7 signal shapes, %d on them" % (signal_shapes, len(signal_hits))
    supply_hits, supply_shapes = shapes_on_reserved(design.special_wires, design, tech, half)
    print("%s: %d supply shapes on M7, %d on a reserved track" % (args.name, supply_shapes, len(supply_hits)))
    if supply_hits:
        failures.append("%d supply shapes on reserved tracks, first %s" % (len(supply_hits), supply_hits[0]))

    for failure in failures:
        print("%s: %s" % (args.name, failure))
    layout.finish(args.name, not failures, "%d of %d reserved M7 tracks kept free (%d blocked), %s"
                  % (blocked + trackless, len(reserved), blocked, wires_note))


def covers(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
    return reach >= high


def shapes_on_reserved(wires, design, tech, half):
    """Wire, patch and via shapes on M7 that reach into a reserved track's width."""
    period = TRACK_PITCH * RESERVED_EVERY
    hits = []
    count = 0
    for net, layer, width, points, via in wires:
        rects = []
        if via is None and points is not None and layer == LAYER:
            (x1, y1), (x2, y2) = points
            extent = width // 2 if width else half
            rects.append((min(x1, x2) - extent, min(y1, y2), max(x1, x2) + extent, max(y1, y2)))
        elif isinstance(via, tuple) and layer == LAYER:
            rects.append(via[1])
        elif isinstance(via, str):
            shapes = design.vias.get(via) or tech.vias.get(via)
            if shapes is None:
                hits.append("%s: via %s with no definition" % (net, via))
                continue
            x, y = points[0]
            rects.extend((x + r[0], y + r[1], x + r[2], y + r[3]) for r in shapes.get(LAYER, []))
        for left, _, right, _ in rects:
            count += 1
            nearest = TRACK_START + period * -(-(left - half + 1 - TRACK_START) // period)
            if nearest - half < right:
                hits.append("%s at x = %.3f um" % (net, nearest / 1000))
    return hits, count


if __name__ == "__main__":
    layout.run(main)

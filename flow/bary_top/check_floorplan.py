#!/usr/bin/env python3
"""Top floorplan check on a placed or routed DEF."""

import argparse
import glob
import re
import sys

TRACK_PITCH = 48
MAX_CHANNEL = 10000
UTILIZATION_TOLERANCE = 0.05
WEST_PREFIXES = ("quad_", "coef_", "ring_", "scan_in")
WEST_SCALARS = ("clk", "rst_n", "scan_en", "test_mode")
FILL_PREFIXES = ("FILLER", "DECAP")

# DEF orientation as a map of a master point (x, y) in a box of size (w, h)
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


class Lef:
    """Macro sizes and pins, and layer widths."""

    def __init__(self):
        self.sizes = {}
        self.pins = {}
        self.classes = {}
        self.widths = {}

    def read(self, path):
        text = open(path).read()
        for found in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", found.group(2), re.M)
            if width:
                self.widths[found.group(1)] = round(float(width.group(1)) * 1000)
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            self.sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
            kind = re.search(r"CLASS\s+(\w+)", body)
            self.classes[name] = kind.group(1) if kind else ""
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    word = re.match(r"\s*LAYER\s+(\S+)", line)
                    if word:
                        layer = word.group(1)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect and pin.group(1) not in pins:
                        box = [round(float(v) * 1000) for v in rect.groups()]
                        pins[pin.group(1)] = (layer, box)
            self.pins[name] = pins


class Def:
    """The parts of a DEF that the floorplan rules need."""

    def __init__(self, path):
        self.components = []
        self.pins = {}
        self.tracks = {}
        self.blockages = []
        self.wires = []
        section = None
        pin = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    self.die = numbers[:4]
                elif words[0] == "TRACKS":
                    self.tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "END":
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if found:
                        self.components.append((words[1].replace("\\", ""), words[2], int(found.group(1)),
                                                int(found.group(2)), found.group(3)))
                elif section == "PINS":
                    if words[0] == "-":
                        pin = {"name": words[1]}
                        self.pins[words[1]] = pin
                    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                    if layer and pin is not None and "layer" not in pin:
                        pin["layer"] = layer.group(1)
                        pin["rect"] = [int(v) for v in layer.groups()[1:]]
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if place and pin is not None:
                        pin["at"] = (int(place.group(1)), int(place.group(2)), place.group(3))
                elif section == "BLOCKAGES" and words[0] == "-":
                    found = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if found:
                        kind = found.group(2) if found.group(2) else "PLACEMENT"
                        soft = "SOFT" in found.group(3)
                        self.blockages.append((kind, soft, [int(v) for v in found.groups()[3:]]))
                elif section in ("SPECIALNETS", "NETS"):
                    self.read_wire(line)

    def read_wire(self, line):
        """M7 wires and vias, as segments (x1, y1, x2, y2) with the via name or the wire width.

        Special wires give their width, and the signal wires of NETS have none, which is read as 0.
        """
        found = re.search(r"(?:ROUTED|NEW)\s+M7\b(?:\s+(\d+))?(.*)", line)
        if not found:
            return
        width = int(found.group(1)) if found.group(1) else 0
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", found.group(2))
        via = re.search(r"\)\s+(\w+)\s*;?\s*$", found.group(2))
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            start = previous if previous else (x, y)
            previous = (x, y)
            self.wires.append((start[0], start[1], x, y, width, via.group(1) if via else None))


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def placed_box(component, size):
    _, _, x, y, orient = component
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_pin(component, size, rect):
    """A master pin rectangle in die coordinates."""
    _, _, x, y, orient = component
    if orient not in ORIENT:
        return None
    ax, ay = ORIENT[orient](rect[0], rect[1], size[0], size[1])
    bx, by = ORIENT[orient](rect[2], rect[3], size[0], size[1])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def on_track(value, track):
    start, count, step = track
    return (value - start) % step == 0 and start <= value <= start + (count - 1) * step


def port_pin_box(pin):
    x, y, _ = pin["at"]
    rect = pin["rect"]
    return (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files; a glob is allowed")
    parser.add_argument("--geometry", help="the floorplan's geometry.tcl, for the utilization target")
    args = parser.parse_args()

    lef = Lef()
    for pattern in args.lef:
        paths = glob.glob(pattern)
        if not paths:
            sys.exit("check_floorplan: no LEF matches %s" % pattern)
        for path in paths:
            lef.read(path)
    print("check_floorplan: reading %s" % args.def_file)
    design = Def(args.def_file)
    check = Checker()
    die_x1, die_y1, die_x2, die_y2 = design.die

    # Tiles on track in both orientations
    tiles = sorted((c for c in design.components if c[1] == "bary_tile"), key=lambda c: (c[4] != "N", c[2]))
    tile_size = lef.sizes.get("bary_tile")
    check.result("tile count", len(tiles) == 16 and tile_size is not None, "%d tiles" % len(tiles))
    if len(tiles) != 16 or tile_size is None:
        return finish(check)
    south = [c for c in tiles if c[4] == "N"]
    north = [c for c in tiles if c[4] == "FS"]
    check.result("tile orientation", len(south) == 8 and len(north) == 8,
                 "%d upright (south) and %d mirrored about x (north)" % (len(south), len(north)))
    bad = [c[0] for c in tiles if c[2] % TRACK_PITCH]
    bad += [c[0] for c in south if c[3] % TRACK_PITCH]
    bad += [c[0] for c in north if (c[3] + tile_size[1]) % TRACK_PITCH != 24]
    check.result("tile origins", not bad, "x on 48 nm, south y on 48 nm, north y + height on 24 nm mod 48 nm"
                 + ("; off: %s" % " ".join(bad) if bad else ""))

    # Every tile pin on the top's own track of its layer
    off_track = []
    for component in tiles:
        for name, (layer, rect) in lef.pins["bary_tile"].items():
            box = placed_pin(component, tile_size, rect)
            if layer == "M4":
                fine = on_track((box[1] + box[3]) // 2, design.tracks[("M4", "Y")])
            elif layer == "M5":
                fine = on_track((box[0] + box[2]) // 2, design.tracks[("M5", "X")])
            else:
                fine = False
            if not fine:
                off_track.append("%s/%s" % (component[0], name))
    count = 16 * len(lef.pins["bary_tile"])
    check.result("tile pins on tracks", not off_track,
                 "%d of %d pins on the top's M4 and M5 tracks" % (count - len(off_track), count)
                 + ("; off: %s" % " ".join(off_track[:5]) if off_track else ""))

    # Channels between tiles
    widths = []
    for row in (south, north):
        row = sorted(row, key=lambda c: c[2])
        for west, east in zip(row, row[1:]):
            widths.append(east[2] - (west[2] + tile_size[0]))
        check.result("row alignment", len({c[3] for c in row}) == 1, "one y origin in the row of %s" % row[0][0])
    central = min(c[3] for c in north) - (max(c[3] for c in south) + tile_size[1])
    widths.append(central)
    check.result("channels", all(0 < w <= MAX_CHANNEL for w in widths),
                 "gaps %.3f to %.3f um, central channel %.3f um, limit %.1f um"
                 % (min(widths[:-1]) / 1000, max(widths[:-1]) / 1000, central / 1000, MAX_CHANNEL / 1000))

    # M7 reservation: a blockage over every third track, and nothing drawn there
    start, count, step = design.tracks[("M7", "X")]
    half = lef.widths["M7"] // 2
    blocked = {(b[2][0], b[2][2]) for b in design.blockages
               if b[0] == "M7" and b[2][1] <= die_y1 and b[2][3] >= die_y2}
    reserved = [start + i * step for i in range(0, count, 3)]
    missing = [x for x in reserved if (x - half, x + half) not in blocked]
    check.result("M7 reservation", not missing,
                 "%d of %d reserved tracks blocked over the whole die height"
                 % (len(reserved) - len(missing), len(reserved))
                 + ("; missing at x = %s nm" % " ".join(str(x) for x in missing[:5]) if missing else ""))
    def on_reserved(wire):
        low, high = sorted((wire[0], wire[2]))
        first = start + step * 3 * max(0, -(-(low - start) // (3 * step)))
        return first <= high
    drawn = [w for w in design.wires if on_reserved(w)]
    check.result("M7 reserved tracks", not drawn,
                 "%d M7 wire segments and vias, " % len(design.wires)
                 + ("%d on or across a reserved track, the first at (%d, %d)" % (len(drawn), *drawn[0][:2])
                    if drawn else "none on or across a reserved track"))

    # SRAMs with every signal pin on the east edge
    srams = [c for c in design.components if c[1] == "fakeram_256x64"]
    facing = []
    for component in srams:
        size = lef.sizes["fakeram_256x64"]
        box = placed_box(component, size)
        pins = [placed_pin(component, size, rect) for _, rect in lef.pins["fakeram_256x64"].values()]
        if any(p is None or p[2] != box[2] for p in pins):
            facing.append(component[0])
    check.result("SRAM pins face east", len(srams) == 8 and not facing,
                 "%d SRAMs, %d with every signal pin on the east edge" % (len(srams), len(srams) - len(facing)))
    off_track = []
    for component in srams:
        size = lef.sizes["fakeram_256x64"]
        for name, (layer, rect) in lef.pins["fakeram_256x64"].items():
            box = placed_pin(component, size, rect)
            if box is None or layer != "M4" or not on_track((box[1] + box[3]) // 2, design.tracks[("M4", "Y")]):
                off_track.append("%s/%s" % (component[0], name))
    count = len(srams) * len(lef.pins["fakeram_256x64"])
    check.result("SRAM pins on tracks", not off_track,
                 "%d of %d pins on the top's M4 tracks" % (count - len(off_track), count)
                 + ("; off: %s" % " ".join(off_track[:3]) if off_track else ""))

    # One column at the west edge, south to north in the floorplan's order, three M4 tracks apart
    column_order = [6, 4, 2, 0, 1, 3, 5, 7]
    sram_size = lef.sizes["fakeram_256x64"]
    boxes = {}
    for component in srams:
        found = re.search(r"gen_sram\[(\d+)\]", component[0])
        if found:
            boxes[int(found.group(1))] = placed_box(component, sram_size)
    stacked = sorted(boxes, key=lambda index: boxes[index][1])
    abutted = all(boxes[b][1] - boxes[a][3] == 3 * TRACK_PITCH for a, b in zip(stacked, stacked[1:]))
    column = (len(boxes) == 8 and len({box[0] for box in boxes.values()}) == 1 and abutted
              and stacked == column_order and min(box[0] for box in boxes.values()) == die_x1)
    check.result("SRAM column", column, "south to north %s, at x = %s, %s"
                 % (" ".join(str(index) for index in stacked),
                    " ".join(sorted({"%.3f" % (box[0] / 1000) for box in boxes.values()})),
                    "3 tracks apart" if abutted else "not 3 tracks apart"))

    # Pin sides
    tile_spans = {}
    for component in tiles:
        index = int(re.search(r"gen_tile\[(\d+)\]", component[0]).group(1))
        tile_spans[index] = (component[2], component[2] + tile_size[0])
    middle = (die_y1 + die_y2) / 2
    wrong = []
    for name, pin in design.pins.items():
        if "at" not in pin or pin.get("layer") is None:
            if name in ("VDD", "VSS"):
                continue
            wrong.append(name + " (unplaced)")
            continue
        if name in ("VDD", "VSS"):
            continue
        box = port_pin_box(pin)
        base = name.split("[")[0]
        bit = int(name.split("[")[1][:-1]) if "[" in name else None
        if name.startswith(WEST_PREFIXES) or name in WEST_SCALARS:
            fine = (box[0] == die_x1 and pin["layer"] == "M6"
                    and abs((box[1] + box[3]) / 2 - middle) <= (die_y2 - die_y1) / 4)
        elif base in ("res_valid", "res_ready", "res_last", "res_data"):
            tile = bit // 128 if base == "res_data" else bit
            low, high = tile_spans[tile]
            edge = box[1] == die_y1 if tile < 8 else box[3] == die_y2
            fine = edge and pin["layer"] == "M5" and low <= box[0] and box[2] <= high
        elif base == "scan_out":
            fine = box[2] == die_x2
        else:
            fine = False
        if not fine:
            wrong.append(name)
    check.result("pin sides", not wrong,
                 "%d pins: quad, setup, ring, clock, reset and scan inputs west at mid-height on M6, results "
                 "beside their tiles on the south and north edges on M5, scan outputs east" % len(design.pins)
                 + ("; wrong: %s" % " ".join(wrong[:6]) if wrong else ""))

    # Utilization of the top region, macros and taps counted as the placement counts them, fill left out
    region_east = min(c[2] for c in tiles)
    used = 0
    for component in design.components:
        if component[1].startswith(FILL_PREFIXES):
            continue
        size = lef.sizes.get(component[1])
        if size is None:
            check.result("cell masters", False, "no LEF for %s" % component[1])
            return finish(check)
        box = placed_box(component, size)
        if lef.classes.get(component[1]) == "BLOCK" and component[1] == "bary_tile":
            continue
        if box[0] < region_east:
            used += size[0] * size[1]
    utilization = used / ((region_east - die_x1) * (die_y2 - die_y1))
    target = None
    if args.geometry:
        found = re.search(r"set utilization_target ([\d.]+)", open(args.geometry).read())
        target = float(found.group(1)) if found else None
    if target is None:
        check.result("top utilization", False, "%.1f%% with no target to hold it to" % (100 * utilization))
    else:
        check.result("top utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     "%.1f%% of the top region (%.3f um wide), target %.0f%% within %.0f points"
                     % (100 * utilization, (region_east - die_x1) / 1000, 100 * target,
                        100 * UTILIZATION_TOLERANCE))
    return finish(check)


def finish(check):
    print("check_floorplan: %s" % ("FAIL, %d checks failed" % check.failures if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

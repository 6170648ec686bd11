"""LEF and DEF reading for the layout checks."""

import glob
import os
import re
import sys

# Masters that only fill rows, and the Vt of a cell by its name's suffix
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


class CheckError(Exception):
    """An input that is missing or can't be read."""


def fail(name, message):
    print("FAIL %s: %s" % (name, message))
    sys.exit(1)


def run(main):
    """Run a check, so that an input it can't read ends it with a FAIL line."""
    name = sys.argv[sys.argv.index("--name") + 1] if "--name" in sys.argv[:-1] else os.path.basename(sys.argv[0])
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        fail(name, "stopped: %s" % error)


def finish(name, passed, figure):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, figure))
    sys.exit(0 if passed else 1)


def cell_vt(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


def readable(path):
    if not path or not os.path.isfile(path):
        raise CheckError("missing input %s" % path)
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        raise CheckError("unreadable input %s" % path)
    return path


def expand(patterns):
    """Paths of a list of files or globs, every pattern matching one at least."""
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise CheckError("missing input %s" % pattern)
        paths.extend(readable(path) for path in found)
    return paths


def to_nm(value):
    return int(round(float(value) * 1000))


class Lef:
    """Layers, vias and macros of LEF files, in nm."""

    def __init__(self, paths=()):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(readable(path)).read()
        for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            self.read_layer(found.group(1), found.group(2))
        for found in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            self.vias[found.group(1)] = shapes_by_layer(found.group(2))
        for found in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            self.read_macro(found.group(1), found.group(2))
        for found in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2), re.M)
            if size:
                self.sites[found.group(1)] = (to_nm(size.group(1)), to_nm(size.group(2)))

    def read_layer(self, name, body):
        layer = {}
        for key in ("TYPE", "DIRECTION"):
            found = re.search(r"^\s*%s\s+(\S+)\s*;" % key, body, re.M)
            if found:
                layer[key.lower()] = found.group(1)
        for key in ("WIDTH", "PITCH", "OFFSET"):
            found = re.search(r"^\s*%s\s+([\d.]+)" % key, body, re.M)
            if found:
                layer[key.lower()] = to_nm(found.group(1))
        if layer:
            self.layers[name] = layer

    def read_macro(self, name, body):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            pins[pin.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "",
                "shapes": [(layer, rect) for layer, rects in shapes_by_layer(pin.group(2)).items() for rect in rects],
            }
        self.macros[name] = {
            "class": kind.group(1) if kind else "",
            "size": (to_nm(size.group(1)), to_nm(size.group(2))) if size else None,
            "pins": pins,
        }

    def area_um2(self, master):
        width, height = self.macros[master]["size"]
        return width * height * 1e-6


def shapes_by_layer(body):
    """RECT shapes of a LEF block under their LAYER lines."""
    shapes = {}
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found and layer:
            x1, y1, x2, y2 = (to_nm(value) for value in found.groups())
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def place_rect(rect, origin, orient, size):
    """A master rectangle in the parent's coordinates, for the orientations of rows and mirrored macros."""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise CheckError("orientation %s is not handled" % orient)
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


class Def:
    """The sections of a DEF file that the checks need, in database units (nm)."""

    def __init__(self, path, sections=("COMPONENTS",)):
        self.path = readable(path)
        self.die = None
        self.units = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.vias = {}
        self.wanted = set(sections)
        self.read()

    def read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    head = words[0]
                    if head == "UNITS":
                        self.units = int(words[3])
                    elif head == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        self.rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]),
                                          int(words[9]), int(words[11]), int(words[12])))
                    elif head == "TRACKS":
                        for layer in words[words.index("LAYER") + 1:-1]:
                            self.tracks.setdefault((layer, words[1]), []).append(
                                (int(words[2]), int(words[4]), int(words[6])))
                    elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS") and len(words) > 1:
                        section = head
                        statement = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section not in self.wanted:
                    continue
                statement.extend(words)
                if statement[-1] == ";" or line.rstrip().endswith(";"):
                    self.take(section, statement)
                    statement = []
        if self.die is None or self.units is None:
            raise CheckError("no DIEAREA or UNITS in %s" % self.path)
        if self.units != 1000:
            raise CheckError("%s has %d units a micron, the checks read 1000" % (self.path, self.units))

    def take(self, section, words):
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            self.take_component(words)
        elif section == "PINS":
            self.take_pin(words)
        elif section == "BLOCKAGES":
            self.take_blockage(words)
        elif section == "NETS":
            self.take_net(words, special=False)
        elif section == "SPECIALNETS":
            self.take_net(words, special=True)
        elif section == "VIAS":
            self.take_via(words)

    def take_component(self, words):
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
                break
        self.components[name] = (master, place)

    def take_pin(self, words):
        pin = {"name": unescape(words[1]), "shapes": [], "at": None}
        layer = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = numbers_after(words, index + 2, 4)
                pin["shapes"].append((layer, tuple(numbers)))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        self.pins[pin["name"]] = pin

    def pin_rects(self, name):
        """Shapes of a top-level pin in die coordinates, for pins placed N."""
        pin = self.pins[name]
        if pin["at"] is None:
            return []
        x, y, orient = pin["at"]
        if orient != "N":
            raise CheckError("pin %s is placed %s, the checks read N only" % (name, orient))
        return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in pin["shapes"]]

    def take_blockage(self, words):
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2] if words[1] == "LAYER" else words[1]
        soft = "SOFT" in words
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = numbers_after(words, index + 1, 4)
                self.blockages.append((kind, soft, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))

    def take_net(self, words, special):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        if not special:
            self.nets[name] = connections
        if "ROUTED" in words or "FIXED" in words or "COVER" in words:
            self.take_routing(name, words, index, self.special_wires if special else self.wires, special)

    def take_routing(self, net, words, index, wires, special):
        """Wire segments and vias as (net, layer, width, points, via or None)."""
        layer = None
        width = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                index += 2
                width = None
                previous = None
                if special and index < len(words) and re.match(r"^\d+$", words[index]):
                    width = int(words[index])
                    index += 1
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if previous is not None and layer is not None:
                    wires.append((net, layer, width, (previous, point), None))
                previous = point
                index = end + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            if word == "RECT":
                numbers = numbers_after(words, index + 1, 4)
                if previous is not None:
                    rect = (previous[0] + numbers[0], previous[1] + numbers[1],
                            previous[0] + numbers[2], previous[1] + numbers[3])
                    wires.append((net, layer, None, None, ("RECT", rect)))
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                previous = (previous[0] if values[0] == "*" else int(values[0]),
                            previous[1] if values[1] == "*" else int(values[1]))
                index = end + 1
                continue
            if word == "+" or word == ";":
                if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                    continue
                index += 1
                if word == "+":
                    # Any other net attribute ends the routing
                    while index < len(words) and words[index] not in ("+", ";"):
                        index += 1
                continue
            if previous is not None and layer is not None and not re.match(r"^-?\d+$", word):
                wires.append((net, layer, width, (previous, previous), word))
            index += 1

    def take_via(self, words):
        name = words[1]
        shapes = {}
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                numbers = numbers_after(words, index + 2, 4)
                shapes.setdefault(layer, []).append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 1
        rule = {}
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            if key in words:
                at = words.index(key)
                count = {"LAYERS": 3, "ENCLOSURE": 4, "OFFSET": 4}.get(key, 2)
                rule[key] = words[at + 1:at + 1 + count]
        if rule:
            shapes.update(rule_shapes(rule))
        self.vias[name] = shapes

    def row_area(self, lef):
        """Area of the rows in nm2."""
        area = 0
        for site, _, _, _, count_x, count_y, _, _ in self.rows:
            if site not in lef.sites:
                raise CheckError("no LEF site %s for the rows of %s" % (site, self.path))
            width, height = lef.sites[site]
            area += count_x * count_y * width * height
        return area


def rule_shapes(rule):
    """Metal shapes of a generated via in DEF (VIARULE form)."""
    cut_width, cut_height = (int(value) for value in rule["CUTSIZE"])
    bottom, _, top = rule["LAYERS"]
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    spacing_x, spacing_y = (int(value) for value in rule.get("CUTSPACING", ["0", "0"]))
    enclosure = [int(value) for value in rule.get("ENCLOSURE", ["0", "0", "0", "0"])]
    offset = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    origin = [int(value) for value in rule.get("ORIGIN", ["0", "0"])]
    span_x = columns * cut_width + (columns - 1) * spacing_x
    span_y = rows * cut_height + (rows - 1) * spacing_y
    shapes = {}
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x1 = origin[0] + ox - span_x // 2 - ex
        y1 = origin[1] + oy - span_y // 2 - ey
        shapes[layer] = [(x1, y1, x1 + span_x + 2 * ex, y1 + span_y + 2 * ey)]
    return shapes


def numbers_after(words, index, count):
    numbers = []
    while len(numbers) < count and index < len(words):
        if re.match(r"^-?\d+$", words[index]):
            numbers.append(int(words[index]))
        index += 1
    if len(numbers) < count:
        raise CheckError("a shape with fewer than %d numbers" % count)
    return numbers


def unescape(name):
    return name.replace("\\", "")


def standard_cell_lefs(flow_home):
    return [os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt)
            for vt in ("R", "L", "SL")]

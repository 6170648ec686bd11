"""Readers for the hand-off views: LEF, DEF, Verilog netlists and SPEF."""

import re


class ViewError(Exception):
    """An input that cannot be read as it must be."""


def plain(name):
    """A DEF or SPEF name without its escapes."""
    return name.replace("\\", "")


# LEF

def read_lef_pins(path):
    """{macro: {"size": (w, h), "pins": {pin: {"use": USE, "shapes": [shape]}}, "obstructions": [shape]}}.

    A shape is (layer, x1, y1, x2, y2) in microns."""
    macros = {}
    macro = pin = layer = None
    in_port = in_obstruction = False
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "OBS":
                in_obstruction = True
                layer = None
            elif in_obstruction and key == "LAYER":
                layer = words[1]
            elif in_obstruction and key == "RECT":
                if layer is None:
                    raise ViewError("%s line %d: a RECT before any LAYER" % (path, number))
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["obstructions"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif in_obstruction and key == "END":
                in_obstruction = False
            elif in_obstruction:
                raise ViewError("%s line %d: %s in an obstruction is not read" % (path, number, key))
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "USE" and not in_port:
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
                layer = None
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key == "RECT":
                if layer is None:
                    raise ViewError("%s line %d: a RECT before any LAYER" % (path, number))
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif in_port and key == "END":
                in_port = False
            elif in_port and key in ("POLYGON", "VIA", "CLASS", "WIDTH"):
                raise ViewError("%s line %d: %s in a pin port is not read" % (path, number, key))
            elif pin is not None and key == "END" and len(words) > 1:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


# DEF

def _def_statements(reader, section):
    """Each statement of a DEF section as a list of words, from '-' to ';'."""
    inside = False
    statement = []
    for line in reader:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        for word in words:
            if word == "-" and not statement:
                statement = ["-"]
            elif statement:
                statement.append(word)
                if word == ";":
                    yield statement
                    statement = []
    raise ViewError("DEF section %s has no end" % section)


def read_def_connectivity(path):
    """Components {name: master}, nets {name: set of (instance, pin) or ("PIN", port)} and the die in DEF units."""
    components = {}
    nets = {}
    units = die = None
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
        else:
            raise ViewError("%s has no COMPONENTS section" % path)
        for statement in _def_statements(_chain([line], reader), "COMPONENTS"):
            components[plain(statement[1])] = statement[2]
        for statement in _def_statements(reader, "NETS"):
            name = plain(statement[1])
            pins = set()
            at = 2
            while at < len(statement) and statement[at] == "(":
                if statement[at + 3] != ")":
                    raise ViewError("%s: net %s has a connection of more than two words" % (path, name))
                instance, pin = statement[at + 1], statement[at + 2]
                if instance == "*":
                    raise ViewError("%s: net %s connects by a wildcard, which is not read" % (path, name))
                pins.add(("PIN", plain(pin)) if instance == "PIN" else (plain(instance), plain(pin)))
                at += 4
            nets[name] = pins
    if units is None or die is None:
        raise ViewError("%s has no UNITS or DIEAREA" % path)
    return components, nets, units, die


def _chain(first, rest):
    for line in first:
        yield line
    for line in rest:
        yield line


# Verilog

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def _tokens(text):
    for token in _TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class _Stream:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ViewError("netlist: expected %s, found %s near token %d" % (expected or "more", token, self.at))
        self.at += 1
        return token


def _signal(stream, buses):
    """One connected signal as a list of bit names, MSB first; a bus name stands for all its bits."""
    token = stream.take()
    if token == "{":
        bits = []
        while True:
            bits.extend(_signal(stream, buses))
            if stream.take() == "}":
                return bits
    if re.match(r"^\d+'", token):
        raise ViewError("netlist: constant %s on a pin is not read" % token)
    if stream.peek() == "[":
        stream.take("[")
        index = stream.take()
        stream.take("]")
        return ["%s[%s]" % (token, index)]
    if token in buses:
        high, low = buses[token]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
    return [token]


def read_verilog_connectivity(path, design, pin_buses):
    """Ports, instances {name: master} and nets {name: set of (instance, pin) or ("PIN", port)} of one module.

    pin_buses gives {master: {bus pin: (high, low)}} for masters whose pins are buses."""
    with open(path) as reader:
        stream = _Stream(_tokens(reader.read()))
    while stream.peek() is not None and not (stream.peek() == "module" and
                                             stream.tokens[stream.at + 1] == design):
        stream.take()
    stream.take("module")
    stream.take(design)
    stream.take("(")
    while stream.take() != ")":
        pass
    stream.take(";")
    buses = {}
    ports = {}
    instances = {}
    nets = {}
    while True:
        token = stream.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if stream.peek() == "[":
                stream.take("[")
                high = int(stream.take())
                stream.take(":")
                low = int(stream.take())
                stream.take("]")
                width = (high, low)
            names = []
            while True:
                names.append(stream.take())
                if stream.take() == ";":
                    break
            for name in names:
                if width:
                    buses[name] = width
                if token != "wire":
                    bits = _signal(_Stream([name]), buses)
                    for bit in bits:
                        ports[bit] = token
            continue
        if token in ("assign", "supply0", "supply1", "tri", "reg"):
            raise ViewError("%s: '%s' statements are not read" % (path, token))
        master, name = token, stream.take()
        stream.take("(")
        instances[name] = master
        bus_pins = pin_buses.get(master, {})
        while True:
            token = stream.take()
            if token == ")":
                break
            if token == ",":
                continue
            if not token.startswith("."):
                if token != ".":
                    raise ViewError("%s: instance %s has a connection by position" % (path, name))
            pin = stream.take()
            stream.take("(")
            bits = [] if stream.peek() == ")" else _signal(stream, buses)
            stream.take(")")
            if pin in bus_pins:
                high, low = bus_pins[pin]
                step = -1 if high >= low else 1
                pin_bits = ["%s[%d]" % (pin, bit) for bit in range(high, low + step, step)]
                if len(bits) != len(pin_bits):
                    raise ViewError("%s: %s.%s has %d bits connected, the pin has %d" %
                                    (path, name, pin, len(bits), len(pin_bits)))
            else:
                pin_bits = [pin]
                if len(bits) > 1:
                    raise ViewError("%s: %s.%s takes %d bits but is no bus pin" % (path, name, pin, len(bits)))
            for pin_bit, net in zip(pin_bits, bits):
                nets.setdefault(net, set()).add((name, pin_bit))
        stream.take(";")
    for port in ports:
        nets.setdefault(port, set()).add(("PIN", port))
    return ports, instances, nets


def lef_buses(macros):
    """{master: {bus pin: (high, low)}} from the pin names of LEF macros."""
    buses = {}
    for master, macro in macros.items():
        for pin in macro["pins"]:
            found = re.match(r"^(.*)\[(\d+)\]$", pin)
            if found:
                name, bit = found.group(1), int(found.group(2))
                high, low = buses.setdefault(master, {}).get(name, (bit, bit))
                buses[master][name] = (max(high, bit), min(low, bit))
    return buses


# SPEF

def read_spef_connectivity(path):
    """Nets {name: set of (instance, pin) or ("PIN", port)} of a SPEF file, names mapped back."""
    names = {}
    nets = {}
    divider, delimiter = "/", ":"
    section = None
    net = None
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DIVIDER":
                divider = words[1]
            elif key == "*DELIMITER":
                delimiter = words[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                if net in nets:
                    raise ViewError("%s: net %s appears twice" % (path, net))
                nets[net] = set()
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*INDUC"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "conn" and key in ("*P", "*I"):
                if net is None:
                    raise ViewError("%s: a connection outside a net" % path)
                name = names.get(words[1], words[1]) if words[1].startswith("*") and delimiter not in words[1] \
                    else words[1]
                if key == "*P":
                    nets[net].add(("PIN", plain(name)))
                else:
                    instance, pin = words[1].rsplit(delimiter, 1)
                    instance = names.get(instance, instance)
                    nets[net].add((plain(instance), plain(pin)))
    if not nets:
        raise ViewError("%s holds no net" % path)
    return nets

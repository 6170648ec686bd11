#!/usr/bin/env python3
"""Functional ECO patch on a layout that holds an earlier ECO

The cone search of release 1.1 (eco_cones.py), with the prefix of the patch's own cells and nets as a setting, so that
the eco_ cells and nets of release 1.1 count as released logic.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DHH|ASYNC|fakeram|bary_tile)")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
INVERTER = "INVx1_ASAP7_75t_R"
CHUNK = 1024
BIASES = [0, -1, 1, -2, 2, -3, 3, -4]
SEEDS = (1, 2, 3)
RARE = 64
WIDTH = CHUNK * len(BIASES) * len(SEEDS)
MASK = (1 << WIDTH) - 1
PREFIX = "rst_"


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, cell_match in enumerate(starts):
            cell = cell_match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[cell_match.end():end]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", body):
                if "VDD" in function or "VSS" in function:
                    continue
                functions.setdefault(cell, {})[pin] = compile_function(function)
    return functions


def compile_function(text):
    if text.strip() in ("0", "1"):
        value = MASK if text.strip() == "1" else 0
        return (), (lambda values: value)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})
    return tuple(names), code


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        self.ports = {}
        self.cells = {}
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                self.widths[name] = (int(high), int(low)) if high else None
                if kind != "wire":
                    self.ports[name] = kind
        body = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in body.finditer(text):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections.strip(), re.S):
                bits = self.bits(value.strip())
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
        self.port_bits = {}
        for name, kind in self.ports.items():
            width = self.widths[name]
            if width is None:
                self.port_bits[name] = kind
            else:
                high, low = width
                for index in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{index}]"] = kind

    def bits(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            bits = []
            for part in split_concat(value[1:-1]):
                bits.extend(self.bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-Fx]+)", value)
        if constant:
            width, base, digits = constant.groups()
            number = int(digits, 2 if base == "b" else 16)
            return [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]
        ranged = re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]", value)
        if ranged:
            name, high, low = ranged.groups()
            step = -1 if int(high) >= int(low) else 1
            return [f"{name.lstrip(chr(92))}[{index}]" for index in range(int(high), int(low) + step, step)]
        single = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(\[\d+\])?", value)
        if not single:
            raise ValueError(f"unparsed connection {value!r}")
        name, index = single.groups()
        name = name.lstrip("\\")
        if index:
            return [name + index]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def register_name(cell):
    return cell.split("$")[0]


class Design:
    """A netlist with its drivers, loads and the values of its nets under random stimulus"""

    def __init__(self, netlist, directions, functions, clocks):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.clocks = clocks
        self.rebuild()

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        direction = self.directions.get(master, {}).get(pin, self.directions.get(master, {}).get(base))
        if direction is None:
            sys.exit(f"reset_cones: no direction for {master}/{base}")
        return direction == "OUTPUT"

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return SEQUENTIAL.match(self.netlist.cells[name][0]) is not None

    # Sources take the same random value in both netlists when they have the same key
    def source_key(self, cell, pin):
        master = self.netlist.cells[cell][0]
        if REGISTER.match(master):
            return f"reg:{register_name(cell)}", pin == "QN"
        return f"out:{cell}/{pin}", False

    def simulate(self, seed, fixed=None):
        fixed = fixed or {}
        self.floating = set()
        values = {}

        # Each chunk of patterns has its own density of ones, so that wide conditions such as an address
        # match also occur
        def stimulus(key):
            if key in fixed:
                return fixed[key]
            value = 0
            number = 0
            for part in seed if isinstance(seed, tuple) else (seed,):
                generator = random.Random(f"{part}:{key}")
                for bias in BIASES:
                    word = generator.getrandbits(CHUNK)
                    for _ in range(abs(bias)):
                        word = word & generator.getrandbits(CHUNK) if bias < 0 else word | generator.getrandbits(CHUNK)
                    value |= word << (number * CHUNK)
                    number += 1
            return value

        def value(net):
            stack = [net]
            waiting = set()
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                if bit.startswith("const"):
                    values[bit] = MASK if bit == "const1" else 0
                    stack.pop()
                    continue
                if bit not in self.driver:
                    if bit in self.netlist.port_bits:
                        values[bit] = stimulus(f"port:{bit}")
                    else:
                        values[bit] = stimulus(f"float:{bit}")
                        self.floating.add(bit)
                    stack.pop()
                    continue
                cell, pin = self.driver[bit]
                master, pins = self.netlist.cells[cell]
                if self.sequential(cell) or master not in self.functions or pin not in self.functions[master]:
                    if not self.sequential(cell) and pin not in CLOCK_PINS and master not in self.functions:
                        sys.exit(f"reset_cones: no function for {master}")
                    key, inverted = self.source_key(cell, pin)
                    values[bit] = stimulus(key) ^ (MASK if inverted else 0)
                    stack.pop()
                    continue
                names, code = self.functions[master][pin]
                missing = [pins[name] for name in names if pins.get(name) not in values]
                if any(pins.get(name) is None for name in names):
                    sys.exit(f"reset_cones: {cell} ({master}) has an open input")
                if missing:
                    if bit in waiting:
                        sys.exit(f"reset_cones: combinational loop through {bit}")
                    waiting.add(bit)
                    stack.extend(missing)
                    continue
                values[bit] = code({name: values[pins[name]] for name in names})
                stack.pop()
            return values[net]

        for net in list(self.driver) + list(self.loads):
            value(net)
        return values

    def target_key(self, cell, pin):
        if REGISTER.match(self.netlist.cells[cell][0]):
            return f"reg:{register_name(cell)}/{pin}"
        return f"cell:{cell}/{pin}"

    # Nets whose cone reads one of the given registers
    def support(self, registers):
        found = set()
        state = {}
        for net in list(self.driver):
            stack = [net]
            while stack:
                bit = stack[-1]
                if bit in state:
                    stack.pop()
                    continue
                cell, pin = self.driver.get(bit, (None, None))
                if cell is None or self.sequential(cell):
                    state[bit] = cell in registers
                    stack.pop()
                    continue
                master, pins = self.netlist.cells[cell]
                inputs = [value for other, value in pins.items() if not self.is_output(master, other)]
                pending = [value for value in inputs if value not in state]
                if pending:
                    stack.extend(pending)
                    continue
                state[bit] = any(state[value] for value in inputs)
                stack.pop()
        return {net for net, value in state.items() if value}

    # Data inputs of registers, gates and macros, and output ports, by a key that both netlists share
    def targets(self):
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS or pin.startswith("scan_"):
                    continue
                found[self.target_key(name, pin)] = (name, pin, net)
        for port, kind in self.netlist.port_bits.items():
            if kind == "output" and not port.startswith("scan_"):
                found[f"port:{port}"] = (None, port, port)
        return found


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--neutral", action="append", default=[],
                        help="new register and value that give the released function, as NAME=0|1 with * allowed")
    parser.add_argument("--give-back", action="store_true", help="give released nets back to moved inputs that need no change")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="rst_", help="prefix of the patch's cells and nets")
    args = parser.parse_args()
    PREFIX = args.prefix

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    directions = read_lef_directions(lefs)
    functions = read_liberty_functions(libraries)
    print(f"reset_cones: functions of {len(functions)} cells from {len(libraries)} libraries")
    new = Design(Netlist(args.new), directions, functions, {"clk", "ring_clk"})
    layout = Design(Netlist(args.layout), directions, functions, {"clk", "ring_clk"})
    print(f"reset_cones: {len(new.netlist.cells)} cells in the new netlist, {len(layout.netlist.cells)} in the layout")

    # Registers by name, and the new ones
    layout_registers = {register_name(name): name for name in layout.netlist.cells if layout.sequential(name)}
    new_sequential = [name for name in new.netlist.cells if new.sequential(name)]
    added = sorted(name for name in new_sequential
                   if register_name(name) not in layout_registers and name not in layout.netlist.cells)
    added_set = set(added)
    print(f"reset_cones: {len(added)} new sequential cells")

    # Neutral values of new registers, with which the new logic must equal the released one
    neutral = {}
    for rule in args.neutral:
        pattern, level = rule.split("=")
        matched = [name for name in added if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), register_name(name))]
        if not matched:
            sys.exit(f"reset_cones: no new register matches {pattern}")
        for name in matched:
            neutral[f"reg:{register_name(name)}"] = MASK if level == "1" else 0

    # Values of every net in both netlists, and the new netlist again with the neutral values
    # Matching reads three seeds' patterns, the search for inputs to give back one, and the last check two others
    new_values = new.simulate(SEEDS)
    new_first = new.simulate(SEEDS[0])
    new_neutral = new.simulate(SEEDS, neutral)
    layout_values = layout.simulate(SEEDS)

    # Nets of the layout by value; port nets are reached through their input buffers
    # Copies of the new logic are found by name, never by value
    def usable(design, net):
        if net not in design.driver or net in design.netlist.port_bits or net.startswith(PREFIX):
            return False
        cell, pin = design.driver[net]
        return pin not in CLOCK_PINS and pin != "GCLK" and not net.startswith("clk") and "clknet" not in net

    # Nets are matched only with nets that read the new registers too, or that both do not: a net of the new
    # logic that agrees with a released one under every pattern can still differ in a rare condition
    def index(design, values):
        support = design.support(added_set)
        by_value = defaultdict(list)
        for net, value in values.items():
            if usable(design, net):
                by_value[(net in support, value)].append(net)
        for nets in by_value.values():
            nets.sort(key=lambda net: (len(design.loads.get(net, [])) == 0, net))
        return by_value

    layout_by_value = index(layout, layout_values)
    new_support = new.support(added_set)
    constant = {0, MASK}

    # A net that never toggles under the patterns may still be a rare condition, so it matches nothing
    def matched(value, by_value, new_source):
        ones = value.bit_count()
        if min(ones, WIDTH - ones) < RARE:
            return None, False
        for candidate, inverted in (((new_source, value), False), ((new_source, value ^ MASK), True)):
            if candidate in by_value:
                net = by_value[candidate][0]
                if net.startswith(PREFIX):
                    net = ("new", net[len(PREFIX):])
                return net, inverted
        return None, False

    # Patch under construction: new cells, their pin connections, and moved inputs of layout cells
    patch_cells = {}
    patch_pins = {}
    moved = {}
    new_net_names = {}

    def patch_net(name):
        return ("new", name)

    def add_cell(master, name):
        if name in patch_cells:
            return
        patch_cells[name] = master
        patch_pins[name] = {}

    # Layout with the patch, simulated again after each step
    class Patched:
        pass

    def patched_layout():
        netlist = Patched()
        netlist.cells = {}
        for name, (master, pins) in layout.netlist.cells.items():
            pins = dict(pins)
            for pin in list(pins):
                if (name, pin) in moved:
                    pins[pin] = net_label(moved[(name, pin)])
            netlist.cells[name] = (master, pins)
        for name, master in patch_cells.items():
            netlist.cells[name] = (master, {pin: net_label(net) for pin, net in patch_pins[name].items()})
        netlist.port_bits = layout.netlist.port_bits
        return Design(netlist, directions, functions, layout.clocks)

    def net_label(net):
        return net if isinstance(net, str) else f"{PREFIX}{net[1]}"

    # Copy the new netlist's logic for a net, reusing every net that the layout already has
    built = {}
    every_built = {}

    def build(net, by_value):
        if net in built:
            return built[net]
        result = build_once(net, by_value)
        every_built[net] = result
        return result

    def build_once(net, by_value):
        if net.startswith("const"):
            return net
        value = new_values.get(net)
        if net in new.driver and new.driver[net][0] in added_set:
            cell, pin = new.driver[net]
            result = patch_net(f"{cell}/{pin}")
            built[net] = result
            return result
        if value is not None and value not in constant:
            found, inverted = matched(value, by_value, net in new_support)
            if found and not inverted:
                built[net] = found
                return found
            if found and inverted:
                name = f"inv_{len(patch_cells)}"
                add_cell(INVERTER, name)
                patch_pins[name]["A"] = found
                patch_pins[name]["Y"] = patch_net(f"{name}/Y")
                built[net] = patch_pins[name]["Y"]
                return built[net]
        if net not in new.driver:
            if net in new.netlist.port_bits:
                sys.exit(f"reset_cones: port {net} has no buffered net in the layout")
            sys.exit(f"reset_cones: net {net} has no driver")
        cell, pin = new.driver[net]
        master, pins = new.netlist.cells[cell]
        name = f"cone_{cell}"
        add_cell(master, name)
        result = patch_net(f"{name}/{pin}")
        built[net] = result
        for other, value_net in pins.items():
            if new.is_output(master, other):
                patch_pins[name][other] = patch_net(f"{name}/{other}") if other == pin else patch_net(f"{name}/{other}")
            else:
                patch_pins[name][other] = build(value_net, by_value)
        return result

    # New registers
    for cell in added:
        master, pins = new.netlist.cells[cell]
        add_cell(master, cell)
        for pin, net in pins.items():
            if new.is_output(master, pin):
                patch_pins[cell][pin] = patch_net(f"{cell}/{pin}")

    # Nets that the change modifies first: their value differs, but with the neutral values it is a layout net's
    status = {}
    for net, value in new_values.items():
        if net not in new.driver or net.startswith("const"):
            continue
        if new.driver[net][0] in added_set or new.sequential(new.driver[net][0]):
            status[net] = "source"
        elif matched(value, layout_by_value, net in new_support)[0]:
            status[net] = "same"
        elif new_neutral[net] not in constant and matched(new_neutral[net], layout_by_value, False)[0]:
            status[net] = "modified"
        else:
            status[net] = "new"
    frontier = []
    for net, kind in sorted(status.items()):
        if kind != "modified":
            continue
        cell, _ = new.driver[net]
        master, pins = new.netlist.cells[cell]
        inputs = [value for pin, value in pins.items() if not new.is_output(master, pin)]
        if not any(status.get(value) == "modified" for value in inputs):
            frontier.append(net)
    print(f"reset_cones: {len(frontier)} nets where the change enters the released logic")

    new_targets_keys = set(new.targets())

    # Build the modified nets, and keep the released logic that feeds them as it is
    sources = {net: build_gate(net, layout_by_value, build, new, patch_cells, patch_pins, add_cell, patch_net)
               for net in frontier}
    feeding = set()
    stack = [net for pins in patch_pins.values() for net in pins.values() if isinstance(net, str)]
    while stack:
        net = stack.pop()
        if net not in layout.driver:
            continue
        cell, _ = layout.driver[net]
        if cell in feeding or layout.sequential(cell):
            continue
        feeding.add(cell)
        master, pins = layout.netlist.cells[cell]
        stack.extend(value for pin, value in pins.items() if not layout.is_output(master, pin))

    # Drive every load of the released net, and of its copies and complements, from the modified net
    substituted = []
    for net in frontier:
        source = sources[net]
        complement = None
        same = layout_by_value.get((False, new_neutral[net]), [])
        opposite = layout_by_value.get((False, new_neutral[net] ^ MASK), [])
        for copies, invert in ((same, False), (opposite, True)):
            for released in copies:
                for load, pin in layout.loads.get(released, []):
                    if pin in SCAN_PINS or pin in CLOCK_PINS or load in feeding:
                        continue
                    if layout.sequential(load) and layout.target_key(load, pin) not in new_targets_keys:
                        continue
                    if invert:
                        if complement is None:
                            name = f"inv_{len(patch_cells)}"
                            add_cell(INVERTER, name)
                            patch_pins[name]["A"] = source
                            patch_pins[name]["Y"] = patch_net(f"{name}/Y")
                            complement = patch_pins[name]["Y"]
                        moved[(load, pin)] = complement
                    else:
                        moved[(load, pin)] = source
                substituted.append((net, released, invert, len(layout.loads.get(released, []))))
    print(f"reset_cones: {len(moved)} inputs of released cells moved to the modified nets")

    # Give back the released net to each moved input that needs no change, such as a counter's own next state,
    # so that its released logic stays in place instead of a copy
    new_targets = new.targets()

    def differing_targets():
        patched = patched_layout()
        values = patched.simulate(SEEDS[0])
        found = patched.targets()
        return {key for key, (cell, pin, net) in new_targets.items()
                if cell not in added_set and values.get(found[key][2]) != new_first.get(net)}

    differing = differing_targets()
    kept = 0
    for load in sorted(moved) if args.give_back else []:
        source = moved.pop(load)
        trial = differing_targets()
        if trial <= differing:
            differing = trial
            kept += 1
        else:
            moved[load] = source
    print(f"reset_cones: {kept} moved inputs given back, {len(moved)} stay moved, {len(differing)} inputs differ")
    for key in sorted(differing):
        print(f"reset_cones: differs after the entry points: {key}")

    # Targets that still differ take a copy of the new logic, reusing the patched layout's nets
    rounds = 0
    while True:
        rounds += 1
        patched = patched_layout()
        patched_values = patched.simulate(SEEDS)
        patched_by_value = index(patched, patched_values)
        patched_support = patched.support(added_set)
        patched_targets = patched.targets()
        differing = []
        for key, (cell, pin, net) in sorted(new_targets.items()):
            if cell in added_set:
                continue
            if key not in patched_targets:
                sys.exit(f"reset_cones: the layout has no input {key}")
            layout_cell, layout_pin, layout_net = patched_targets[key]
            if (patched_values.get(layout_net) != new_values.get(net)
                    or (layout_net in patched_support) != (net in new_support)):
                differing.append((key, net, layout_cell, layout_pin))
        print(f"reset_cones: round {rounds}, {len(differing)} inputs still differ")
        if not differing or rounds > 3:
            break
        built.clear()
        for key, net, layout_cell, layout_pin in differing:
            if layout_cell is None:
                sys.exit(f"reset_cones: output {layout_pin} changes, which the patch does not handle")
            moved[(layout_cell, layout_pin)] = build(net, patched_by_value)

    # Inputs of the new registers
    patched = patched_layout()
    patched_by_value = index(patched, patched.simulate(SEEDS))
    built.clear()
    for cell in added:
        master, pins = new.netlist.cells[cell]
        for pin, net in pins.items():
            if new.is_output(master, pin) or pin in CLOCK_PINS:
                continue
            patch_pins[cell][pin] = build(net, patched_by_value)

    # Check the whole patch against the new netlist with other stimulus
    patched = patched_layout()
    failures = 0
    for seed in (4, 5):
        new_check = new.simulate(seed)
        patched_check = patched.simulate(seed)
        if patched.floating or new.floating:
            print(f"reset_cones: nets without a driver: {sorted(patched.floating)[:8]} {sorted(new.floating)[:8]}")
        patched_targets = patched.targets()
        for key, (cell, pin, net) in new_targets.items():
            if key not in patched_targets:
                continue
            if patched_check.get(patched_targets[key][2]) != new_check.get(net):
                failures += 1
                print(f"reset_cones: {key} differs after the patch")
                if failures == 1:
                    explain(net, new, new_check, patched_check, every_built, net_label)
    if failures:
        sys.exit(f"reset_cones: {failures} inputs differ after the patch")
    if rounds > 3:
        sys.exit("reset_cones: inputs still differ after three rounds")

    # Drop new cells that drive nothing, such as copies that a later round replaced
    while True:
        patched = patched_layout()
        unused = [name for name in patch_cells if name not in added_set and not any(
            patched.loads.get(net_label(net)) or net_label(net) in patched.netlist.port_bits
            for pin, net in patch_pins[name].items() if patched.is_output(patch_cells[name], pin))]
        if not unused:
            break
        for name in unused:
            del patch_cells[name]
            del patch_pins[name]
    print(f"reset_cones: {len(patch_cells)} new cells after dropping those that drive nothing")

    write_patch(args, layout, new, added, patch_cells, patch_pins, moved, substituted, frontier)


# Name the first net of the new netlist whose copy differs while its inputs agree
def explain(net, new, new_check, patched_check, built, net_label):
    seen = set()
    stack = [net]
    while stack:
        bit = stack.pop()
        if bit in seen or bit not in built:
            continue
        seen.add(bit)
        if new_check.get(bit) == patched_check.get(net_label(built[bit])):
            continue
        cell, pin = new.driver.get(bit, (None, None))
        if cell is None:
            print(f"reset_cones: {bit} differs and has no driver")
            return
        master, pins = new.netlist.cells[cell]
        inputs = [value for other, value in pins.items() if not new.is_output(master, other)]
        wrong = [value for value in inputs if value in built and
                 new_check.get(value) != patched_check.get(net_label(built[value]))]
        if not wrong:
            print(f"reset_cones: {bit} ({master} {cell}) differs as {net_label(built[bit])} while its inputs agree")
            return
        stack.extend(wrong)


def build_gate(net, by_value, build, new, patch_cells, patch_pins, add_cell, patch_net):
    cell, pin = new.driver[net]
    master, pins = new.netlist.cells[cell]
    name = f"cone_{cell}"
    add_cell(master, name)
    for other, value in pins.items():
        if new.is_output(master, other):
            patch_pins[name][other] = patch_net(f"{name}/{other}")
        else:
            patch_pins[name][other] = build(value, by_value)
    return patch_pins[name][pin]


# The database keeps a flat name's brackets escaped, as it reads them from a netlist
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clean(name):
    return escape(PREFIX + re.sub(r"[^\w\[\].$]", "_", name))


def write_patch(args, layout, new, added, patch_cells, patch_pins, moved, substituted, frontier):
    added_set = set(added)

    def cell_name(name):
        return escape(name) if name in added_set else clean(name)

    def reference(net):
        if isinstance(net, tuple):
            return f"[eco_new_net {{{clean(net[1])}}}]"
        if net.startswith("const"):
            return f"[eco_constant {net[-1]}]"
        cell, pin = layout.driver[net]
        return f"[eco_output_net {{{escape(cell)}}} {{{pin}}}]"

    lines = ["# Generated by flow/bary_top/reset_cones.py from the new netlist; do not edit", ""]
    lines.append("# New cells")
    for name, master in sorted(patch_cells.items()):
        lines.append(f"eco_add_cell {master} {{{cell_name(name)}}} {int(name in added_set)}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for name in sorted(patch_cells):
        for pin, net in sorted(patch_pins[name].items()):
            lines.append(f"eco_connect {{{cell_name(name)}}} {pin} {reference(net)}")
        if name in added_set:
            master, pins = new.netlist.cells[name]
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS:
                    lines.append(f"eco_connect_clock {{{cell_name(name)}}} {pin} {net}")
    lines.append("")
    lines.append("# Inputs of released cells moved to new logic")
    for (cell, pin), net in sorted(moved.items()):
        lines.append(f"eco_reconnect {{{escape(cell)}}} {pin} {reference(net)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"new sequential cells {len(added)}\n")
        report.write(f"new cells {len(patch_cells)}\n")
        report.write(f"moved inputs {len(moved)}\n")
        report.write(f"entry points {len(frontier)}\n")
        for net, released, invert, loads in substituted:
            report.write(f"entry {net} replaces {released}{' inverted' if invert else ''} at {loads} loads\n")
        for cell in added:
            report.write(f"added {cell}\n")
        for (cell, pin) in sorted(moved):
            report.write(f"moved {cell}/{pin}\n")
    print(f"reset_cones: {len(patch_cells)} new cells, {len(moved)} moved inputs; wrote {args.tcl}")


if __name__ == "__main__":
    main()

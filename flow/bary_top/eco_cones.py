#!/usr/bin/env python3
"""Functional ECO patch

Finds the registers and macro inputs whose logic the new RTL changes, and writes a layout script that builds their
fan-in cones from the new netlist into the signed-off database. Registers keep their names from synthesis to
layout, so the cones join the database at register outputs, macro outputs and ports by name.
"""

import argparse
import glob
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DHH|ASYNC|fakeram|bary_tile)")
CLOCK_PINS = {"CLK", "clk"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_lef_directions(paths)
    new = Netlist(args.new)
    layout_names = set(re.findall(r"^\s*[A-Za-z]\w*\s+\\?(\S+)\s+\(", open(args.layout).read(), re.M))
    print(f"eco_cones: {len(new.cells)} cells in the new netlist, {len(layout_names)} in the layout")

    def is_output(master, pin):
        base = pin.split("[")[0]
        direction = directions.get(master, {}).get(pin, directions.get(master, {}).get(base))
        if direction is None:
            sys.exit(f"eco_cones: no direction for {master}/{base}")
        return direction == "OUTPUT"

    # Drivers and sequential cells of the new netlist
    driver = {}
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
    sequential = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}

    # Match registers by name, since synthesis may type a register's reset differently in its suffix
    layout_by_base = {name.split("$")[0]: name for name in layout_names}
    renamed = {name: layout_by_base[name.split("$")[0]] for name in sequential
               if name not in layout_names and name.split("$")[0] in layout_by_base}
    added = sorted(name for name in sequential if name not in layout_names and name not in renamed)
    print(f"eco_cones: {len(renamed)} registers found under another suffix")
    print(f"eco_cones: {len(added)} new sequential cells")

    # Walk each input cone back to registers, macros and ports
    cone_cache = {}

    def cone(net):
        if net in cone_cache:
            return cone_cache[net]
        gates, sources = set(), set()
        stack, seen = [net], set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in driver:
                cell, pin = driver[bit]
                if cell in sequential:
                    sources.add(cell)
                    continue
                gates.add(cell)
                master, pins = new.cells[cell]
                for other, value in pins.items():
                    if not is_output(master, other):
                        stack.append(value)
            elif bit.startswith("const") or bit in new.port_bits:
                continue
            else:
                sys.exit(f"eco_cones: net {bit} has no driver")
        cone_cache[net] = (gates, sources)
        return gates, sources

    # Inputs whose cone reads a new register, or that belong to a new cell
    changed = []
    gates = set()
    added_set = set(added)
    for name in sorted(sequential):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin) or pin in CLOCK_PINS:
                continue
            cone_gates, sources = cone(net)
            if name in added_set or sources & added_set:
                changed.append((name, pin, net))
                gates |= cone_gates
    for port, kind in new.port_bits.items():
        if kind == "output" and port in driver:
            _, sources = cone(port)
            if sources & added_set:
                sys.exit(f"eco_cones: output {port} changes, which the patch does not handle")
    print(f"eco_cones: {len(changed)} changed inputs, {len(gates)} cells in their cones")

    # Nets that the cones drive get new names; the rest are found in the database
    cone_nets = set()
    for gate in gates:
        master, pins = new.cells[gate]
        for pin, net in pins.items():
            if is_output(master, pin):
                cone_nets.add(net)

    # The database keeps a flat name's brackets escaped, as it reads them from a netlist
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_name(net):
        return escape("eco_" + re.sub(r"[^\w\[\].$]", "_", net))

    def inst_name(cell):
        return escape("eco_" + re.sub(r"[^\w\[\].$]", "_", cell))

    def source(net):
        if net in cone_nets or (net in driver and driver[net][0] in added_set):
            return f"[eco_new_net {{{net_name(net)}}}]"
        if net.startswith("const"):
            return f"[eco_constant {net[-1]}]"
        if net in driver:
            cell, pin = driver[net]
            return f"[eco_output_net {{{escape(renamed.get(cell, cell))}}} {{{pin}}}]"
        return f"[eco_port_net {{{net}}}]"

    lines = ["# Generated by flow/bary_top/eco_cones.py from the new netlist; do not edit", ""]
    lines.append("# New sequential cells")
    for cell in added:
        master, pins = new.cells[cell]
        lines.append(f"eco_add_cell {master} {{{escape(cell)}}} 1")
    lines.append("")
    lines.append("# Cone cells")
    for gate in sorted(gates):
        master, _ = new.cells[gate]
        lines.append(f"eco_add_cell {master} {{{inst_name(gate)}}} 0")
    lines.append("")
    lines.append("# Cone and new register connections")
    for gate in sorted(gates):
        master, pins = new.cells[gate]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {{{inst_name(gate)}}} {pin} {source(net)}")
    for cell in added:
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                lines.append(f"eco_connect_clock {{{escape(cell)}}} {pin} {net}")
            elif is_output(master, pin):
                lines.append(f"eco_connect {{{escape(cell)}}} {pin} [eco_new_net {{{net_name(net)}}}]")
            else:
                lines.append(f"eco_connect {{{escape(cell)}}} {pin} {source(net)}")
    lines.append("")
    lines.append("# Changed inputs of kept cells")
    for cell, pin, net in changed:
        if cell in added_set:
            continue
        lines.append(f"eco_reconnect {{{escape(renamed.get(cell, cell))}}} {pin} {source(net)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"new sequential cells {len(added)}\n")
        report.write(f"changed inputs {len(changed)}\n")
        report.write(f"cone cells {len(gates)}\n")
        for cell in added:
            report.write(f"added {cell}\n")
        for cell, pin, _ in changed:
            report.write(f"changed {cell}/{pin}\n")
    print(f"eco_cones: wrote {args.tcl}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains and sequential cells of a netlist, and the shift testbench that flushes the chains."""

import argparse
import glob
import gzip
import os
import re

import layout
import netlist

SCAN_FLOP = re.compile(r"^SDFH")
SCAN_TYPE = re.compile(r"^SDF")
SEQUENTIAL_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TILE = "bary_tile"

# Bits shifted through each chain beyond its length, all of them compared at scan_out
PATTERN_BITS = 128
SHIFT_PERIOD_NS = 5.0


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.inverters = 0
        self.clocks = set()
        self.fault = None

    @property
    def length(self):
        return sum(stage[2] for stage in self.stages)


def connections_of(module, directions):
    """Drivers and readers of every net bit, with aliases from assigns joined."""
    alias = {}

    def root(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        for target, source in zip(left, right):
            if source not in "01x" and root(target) != root(source):
                alias[root(target)] = root(source)
    readers = {}
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            direction = directions(cell, pin)
            for offset, bit in enumerate(bits):
                entry = (name, cell, pin, offset, len(bits))
                (drivers if direction == "output" else readers).setdefault(root(bit), []).append(entry)
    return root, readers, drivers


def trace(module, directions, tile_chains, count):
    """Every chain from scan_in[k] to scan_out[k], through repeaters, scan flops and tiles."""
    root, readers, drivers = connections_of(module, directions)
    outputs = {root(bit): bit for bit in module.bits("scan_out")}
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    inputs = {root(bit): bit for port, direction in module.directions.items() if direction == "input"
              for bit in module.bits(port)}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = root("scan_in[%d]" % index)
        seen = set()
        while True:
            ends, inverted = next_stage(net, readers, outputs, instances, root)
            chain.inverters += inverted
            if len(ends) != 1:
                where = chain.stages[-1][0] if chain.stages else "scan_in[%d]" % index
                chain.fault = ("the chain stops after %s: %s" % (where, "no scan input reads it" if not ends else
                               "it reaches %s" % ", ".join(describe(end) for end in ends[:4])))
                break
            kind, name, pin, bit = ends[0]
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    chain.fault = "the chain ends at %s, not scan_out[%d]" % (name, index)
                break
            if name in seen:
                chain.fault = "the chain runs into %s twice" % name
                break
            seen.add(name)
            cell, pins = instances[name]
            if kind == "flop":
                chain.stages.append((name, cell, 1, None))
                chain.clocks.add(clock_source(pins.get("CLK", ["?"])[0], root, drivers, instances, inputs))
                out = pins.get("QN", [])
                if len(out) != 1:
                    chain.fault = "%s has no QN net" % name
                    break
                net = root(out[0])
            else:
                sub = tile_chains[bit]
                if sub.fault:
                    chain.fault = "chain %d of %s is broken: %s" % (bit, TILE, sub.fault)
                    break
                chain.stages.append((name, cell, sub.length, bit))
                chain.inverters += sub.inverters
                for clock in sub.clocks:
                    chain.clocks.add(clock_source(pins[clock][0], root, drivers, instances, inputs)
                                     if clock in pins else clock)
                net = root(pins["scan_out"][len(pins["scan_out"]) - 1 - bit])
    return chains


def clock_source(bit, root, drivers, instances, inputs):
    """The input port that clocks a pin, through buffers, inverters and clock gates."""
    net = root(bit)
    for _ in range(64):
        if net in inputs:
            return inputs[net]
        found = drivers.get(net, [])
        if len(found) != 1:
            break
        name, cell = found[0][:2]
        pin = "CLK" if cell.startswith("ICG") else "A"
        if not re.match(r"^(BUF|INV|HB|ICG)", cell) or pin not in instances[name][1]:
            return "a clock from %s" % name
        net = root(instances[name][1][pin][0])
    return "no clock"


def next_stage(net, readers, outputs, instances, root):
    """Scan inputs reached from a net through buffers and inverters, and the inverters passed."""
    ends = []
    inverted = 0
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in outputs:
            ends.append(("port", outputs[net], None, None))
        for name, cell, pin, offset, width in readers.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", name, pin, None))
                inverted = inversions
            elif cell == TILE and pin == "scan_in":
                ends.append(("tile", name, pin, width - 1 - offset))
                inverted = inversions
            elif REPEATER.match(cell) or INVERTER.match(cell):
                output = instances[name][1].get("Y", [])
                if len(output) == 1:
                    pending.append((root(output[0]), inversions + (1 if INVERTER.match(cell) else 0)))
    return ends, inverted


def describe(end):
    kind, name, pin, bit = end
    return name if kind == "port" else "%s/%s" % (name, pin if bit is None else "%s[%d]" % (pin, bit))


def kit_models(model_folder):
    """Port lists of the kit's RVT cell models."""
    models = {}
    for path in sorted(glob.glob(os.path.join(model_folder, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            ports = [port.strip() for port in found.group(2).split(",")]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", found.group(3), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            models[found.group(1)] = (path, ports, directions)
    return models


def macro_ports(paths):
    """Port directions of behavioural models with ANSI headers."""
    ports = {}
    for path in paths:
        text = open(layout.readable(path)).read()
        for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            directions = {}
            for port in re.finditer(r"\b(input|output)\b[^,]*?(\w+)\s*(?:,|$)", found.group(2), re.S):
                directions[port.group(2)] = port.group(1)
            ports[found.group(1)] = directions
    return ports


def liberty_classes(paths):
    """Class of every Liberty cell: flop, latch, state table, clock gate or None."""
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(layout.readable(path), "rt") as handle:
            text = handle.read()
        starts = [(found.start(), found.group(1))
                  for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        if not starts:
            raise layout.CheckError("no cells in %s" % path)
        for number, (start, cell) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            storage = re.search(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", body, re.M)
            if re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
                classes[cell] = "clock gate"
            elif storage:
                classes[cell] = {"ff": "flop", "ff_bank": "flop", "latch": "latch", "latch_bank": "latch",
                                 "statetable": "state table"}[storage.group(1)]
            else:
                classes[cell] = None
    return classes


def read_unchained(path):
    """Rows of the list of sequential cells left off the chains: level, instance and reason."""
    rows = {}
    for number, line in enumerate(open(layout.readable(path)), 1):
        words = line.split("#", 1)[0].split(None, 2)
        if not words:
            continue
        if len(words) < 3 or words[0] not in (TILE, "bary_top"):
            raise layout.CheckError("%s line %d: a level, an instance and a reason expected" % (path, number))
        if (words[0], words[1]) in rows:
            raise layout.CheckError("%s line %d: %s listed twice" % (path, number, words[1]))
        rows[(words[0], words[1])] = words[2].strip()
    return rows


def sequential_cells(module, classes, skip):
    """Flops, latches and clock gates of a module, as (name, cell) by class."""
    found = {"flop": [], "latch": [], "state table": [], "clock gate": []}
    for cell, name, _ in module.instances:
        if cell in skip:
            continue
        kit = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if kit not in classes:
            raise layout.CheckError("no Liberty cell for %s" % cell)
        kind = classes[kit]
        if (kind is not None) != bool(SEQUENTIAL_NAME.match(cell)):
            raise layout.CheckError("%s is %s in the Liberty, unlike its name" % (cell, kind or "combinational"))
        if kind:
            found[kind].append((name, cell))
    return found


def count_level(name, level, module, chains, classes, skip, listed, copies=1):
    """Print the sequential cells of a module, and return those on no chain and the list's wrong rows."""
    cells = sequential_cells(module, classes, skip)
    elements = sorted(cells["flop"] + cells["latch"] + cells["state table"])
    on_chain = {stage[0] for chain in chains for stage in chain.stages if stage[1] != TILE}
    rows = {instance: reason for (row_level, instance), reason in listed.items() if row_level == level}
    present = {instance for instance, _ in elements}
    wrong = ["%s %s is listed but is no sequential cell" % (level, instance) for instance in sorted(rows)
             if instance not in present]
    wrong += ["%s %s is listed but is on a chain" % (level, instance) for instance in sorted(rows)
              if instance in on_chain]
    missed = [(instance, cell) for instance, cell in elements if instance not in on_chain and instance not in rows]
    scan = sum(1 for _, cell in cells["flop"] if SCAN_TYPE.match(cell))
    each = " in each of %d copies" % copies if copies > 1 else ""
    print("%s: %s holds %d flops (%d scan, %d plain), %d latches and %d other state cells%s"
          % (name, level, len(cells["flop"]), scan, len(cells["flop"]) - scan, len(cells["latch"]),
             len(cells["state table"]), each))
    chained = sum(1 for instance in present if instance in on_chain)
    excused = sum(1 for instance in rows if instance in present and instance not in on_chain)
    print("%s: %s: %d on its chains, %d listed as left off, %d on no chain"
          % (name, level, chained, excused, len(missed)))

    # Clock gates hold their enable for half a cycle and no design state, so they are counted apart, never chained
    print("%s: %s: %d clock gates, not chain elements" % (name, level, len(cells["clock gate"])))
    for instance, cell in missed:
        print("%s: on no chain: %s %s (%s)" % (name, level, instance, cell))
    for row in wrong:
        print("%s: %s" % (name, row))
    return missed, wrong


def escaped(name):
    return "\\%s " % name if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's and the tile's")
    parser.add_argument("--top", required=True, choices=["bary_tile", "bary_top"])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--out", required=True, help="folder for the testbench and its files")
    parser.add_argument("--name", required=True, help="name of the check in its last line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", action="append", help="the kit's Liberty files, RVT names")
    parser.add_argument("--unchained", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "scan_unchained.txt"),
                        help="sequential cells allowed off the chains, each with its reason")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    model_folder = os.path.join(platform, "verilog/stdcell")
    liberty = args.liberty or [os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")]
    for path in args.netlist:
        print("%s: reading %s" % (args.name, path))
    design = netlist.Netlist(args.netlist)
    models = kit_models(model_folder)
    macros = macro_ports(args.model)
    if args.top not in design.modules:
        layout.fail(args.name, "no module %s in the netlists" % args.top)
    if not models:
        layout.fail(args.name, "no cell models in %s" % model_folder)

    # Pin directions from the kit's models and the netlists' own modules
    def directions(cell, pin):
        if cell in design.modules:
            return design.modules[cell].directions.get(pin)
        if cell in macros:
            return macros[cell].get(pin)
        kit = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if kit not in models:
            raise layout.CheckError("no cell model for %s" % cell)
        return models[kit][2].get(pin)

    # Trace the tile's chains, then the top's through the tiles
    tile_chains = {}
    if TILE in design.modules:
        tile_chains = {chain.index: chain for chain in trace(design.modules[TILE], directions, {}, 9)}
    chains = tile_chains.values() if args.top == TILE else trace(design.modules[args.top], directions,
                                                                 tile_chains, args.chains)
    chains = sorted(chains, key=lambda chain: chain.index)
    if args.top == TILE and args.chains != 9:
        layout.fail(args.name, "the tile has 9 chains, not %d" % args.chains)
    flops = sum(1 for cell, _, _ in design.modules[args.top].instances if SCAN_FLOP.match(cell))
    faults = []
    for chain in chains:
        tiles = sum(1 for stage in chain.stages if stage[1] == TILE)
        print("%s: chain %2d: %5d flops%s on %s, %d inverters on links%s"
              % (args.name, chain.index, chain.length, " through %d tiles" % tiles if tiles else "",
                 " and ".join(sorted(chain.clocks)), chain.inverters, ", " + chain.fault if chain.fault else ""))
        if chain.fault:
            faults.append("chain %d: %s" % (chain.index, chain.fault))
        elif len(chain.clocks) != 1:
            faults.append("chain %d: its flops are on %s" % (chain.index, " and ".join(sorted(chain.clocks))))
    on_chains = sum(1 for chain in chains for stage in chain.stages if stage[1] != TILE)
    print("%s: %d of the %d scan flops of %s are on a chain" % (args.name, on_chains, flops, args.top))

    # Count every sequential cell of the level, scan or not, and the tiles' at the top
    print("%s: reading %s and %s" % (args.name, " ".join(liberty), args.unchained))
    classes = liberty_classes(layout.expand(liberty))
    listed = read_unchained(args.unchained)
    skip = set(design.modules) | set(macros)
    count_faults = []
    if args.top != TILE:
        tiles = sorted(name for cell, name, _ in design.modules[args.top].instances if cell == TILE)
        missed, wrong = count_level(args.name, TILE, design.modules[TILE], tile_chains.values(), classes, skip,
                                    listed, len(tiles))
        if missed:
            count_faults.append("%d sequential cells of %s on no chain, in each of %d tiles: %s"
                             % (len(missed), TILE, len(tiles), ", ".join(name for name, _ in missed)))
        count_faults += wrong

        # Follow each chain of each tile into the top's chains
        per_tile = sum(chain.length for chain in tile_chains.values())
        through = sum(stage[2] for chain in chains for stage in chain.stages if stage[1] == TILE)
        threaded = {(stage[0], stage[3]) for chain in chains for stage in chain.stages if stage[1] == TILE}
        unthreaded = ["%s chain %d" % (tile, bit) for tile in tiles for bit in sorted(tile_chains)
                      if (tile, bit) not in threaded]
        print("%s: %d tiles x %d flops on the %d chains of %s = %d flops, %d of them on the chains of %s"
              % (args.name, len(tiles), per_tile, len(tile_chains), TILE, len(tiles) * per_tile, through, args.top))
        if unthreaded:
            count_faults.append("%d tile chains on no chain of %s: %s"
                                % (len(unthreaded), args.top, ", ".join(unthreaded)))
    missed, wrong = count_level(args.name, args.top, design.modules[args.top], chains, classes, skip, listed)
    if missed:
        count_faults.append("%d sequential cells of %s on no chain: %s"
                         % (len(missed), args.top, ", ".join(name for name, _ in missed)))
    count_faults += wrong
    if args.top != TILE:
        print("%s: %d flops on the %d chains of %s, %d of its own and %d in its tiles"
              % (args.name, sum(chain.length for chain in chains), len(chains), args.top, on_chains, through))
    macro_count = sum(1 for cell, _, _ in design.modules[args.top].instances if cell in macros)
    if macro_count:
        print("%s: %d macros (%s) outside the count" % (args.name, macro_count, ", ".join(sorted(macros))))

    # Stop on a broken chain, whose flops past the break the count above reports as on no chain
    if faults:
        extra = ["the count of sequential cells fails too"] if count_faults else []
        layout.finish(args.name, False, "; ".join(faults[:3] + extra))

    # Fail on the count whatever the simulation gives, because a cell on no chain is never shifted
    left_off = "the count of sequential cells fails" if count_faults else ""

    # Write the testbench, its models and its file list
    os.makedirs(args.out, exist_ok=True)
    used = set()
    for module in design.modules.values():
        used.update(cell for cell, _, _ in module.instances if cell not in design.modules and cell not in macros)
    write_flavours(os.path.join(args.out, "flavours.v"), used, models)
    write_testbench(os.path.join(args.out, "scan_tb.sv"), args, design, chains, left_off)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in sorted({models[kit][0] for kit in models}):
            handle.write("-v %s\n" % path)
        handle.write("%s\n" % os.path.join(args.out, "flavours.v"))
        for path in args.model:
            handle.write("%s\n" % os.path.abspath(path))
        for path in args.netlist:
            handle.write("%s\n" % os.path.abspath(path))
        handle.write("%s\n" % os.path.join(args.out, "scan_tb.sv"))
    print("%s: testbench written to %s, %d chains of up to %d flops"
          % (args.name, args.out, len(chains), max(chain.length for chain in chains)))
    if count_faults:
        layout.finish(args.name, False, "; ".join(count_faults))


def write_flavours(path, used, models):
    """LVT and SLVT cells as their RVT models, which have the same function."""
    with open(path, "w") as handle:
        handle.write("// LVT and SLVT cells on the kit's RVT models, generated by checks/scan_chains.py\n")
        handle.write("\n`timescale 1ns/10ps\n")
        for cell in sorted(used):
            if cell.endswith("_ASAP7_75t_R"):
                continue
            kit = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if kit not in models:
                raise layout.CheckError("no cell model for %s" % cell)
            _, ports, direction = models[kit]
            handle.write("\nmodule %s (%s);\n" % (cell, ", ".join(ports)))
            for port in ports:
                handle.write("  %s %s;\n" % (direction[port], port))
            handle.write("  %s rvt (%s);\nendmodule\n" % (kit, ", ".join(".%s(%s)" % (p, p) for p in ports)))


def write_testbench(path, args, design, chains, left_off):
    count = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = longest + PATTERN_BITS
    top_ports = design.modules[args.top].ports

    # The cell models have no delay. A flop that took its neighbour's new value in the same step would shorten its
    # chain, and the comparisons below would fail, so such a race can't pass the check.

    # Stages read inside the design: every flop, and each tile's scan output
    probes = []
    for chain in chains:
        position = 0
        for name, cell, length, bit in chain.stages:
            position += length
            if cell == TILE:
                probes.append((chain.index, position, "dut.%s.scan_out[%d]" % (escaped(name), bit),
                               "%s scan_out[%d]" % (name, bit)))
            else:
                probes.append((chain.index, position, "dut.%s.QN" % escaped(name), name))

    lines = []
    lines.append("// Scan shift through every chain of %s, generated by checks/scan_chains.py" % args.top)
    lines.append("")
    lines.append("`timescale 1ns/1ps")
    lines.append("")
    lines.append("module scan_tb;")
    lines.append("")
    lines.append("  localparam int CHAINS = %d;" % count)
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  localparam int PROBES = %d;" % len(probes))
    lines.append("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain.length) for chain in chains))
    lines.append("  localparam int PROBE_CHAIN [PROBES] = '{%s};" % ", ".join(str(p[0]) for p in probes))
    lines.append("  localparam int PROBE_STAGE [PROBES] = '{%s};" % ", ".join(str(p[1]) for p in probes))
    lines.append("  localparam string PROBE_NAME [PROBES] = '{%s};" % ", ".join('"%s"' % p[3] for p in probes))
    lines.append("  localparam string LEFT_OFF = \"%s\";" % left_off)
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  logic [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES + 1];")
    lines.append("  logic [PROBES-1:0] probe;")
    lines.append("")
    lines.append("  always #%.3f clk = ~clk;" % (SHIFT_PERIOD_NS / 2))
    lines.append("")
    lines.append("  // Scan shift: both clocks in phase, scan_en and test_mode held, every other input low")
    lines.append("  %s dut (" % args.top)
    connections = []
    for port in top_ports:
        direction = design.modules[args.top].directions.get(port)
        width = len(design.modules[args.top].bits(port))
        if port in ("clk", "ring_clk"):
            value = "clk"
        elif port in ("scan_en", "test_mode", "rst_n", "ring_rst_n"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "%d'd0" % width
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Probes along the chains")
    for number, probe in enumerate(probes):
        lines.append("  assign probe[%d] = %s;" % (number, probe[2]))
    lines.append("")
    lines.append("  // Expected value of a stage: the bit shifted in that many cycles ago, inverted by every odd stage")
    lines.append("  function automatic logic expected(int chain, int stage, int cycle);")
    lines.append("    if (cycle - stage + 1 < 1)")
    lines.append("      return 1'bx;")
    lines.append("    return pattern[cycle - stage + 1][chain] ^ stage[0];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  int unsigned compared = 0;")
    lines.append("  int unsigned wrong [CHAINS];")
    lines.append("  string first [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    void'($urandom(%d));" % args.seed)
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++)")
    lines.append("      pattern[cycle] = CHAINS'({$urandom(), $urandom()});")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      wrong[chain] = 0;")
    lines.append("    $display(\"%s: shifting %%0d cycles at %.0f ns, chains of %s flops\", CYCLES);"
                 % (args.name, SHIFT_PERIOD_NS, " ".join(str(chain.length) for chain in chains)))
    lines.append("")
    lines.append("    // Shift, and compare scan_out once the first bit has passed the whole chain")
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      #(%.3f);" % (SHIFT_PERIOD_NS / 4))
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= LENGTH[chain]) begin")
    lines.append("          compared++;")
    lines.append("          if (scan_out[chain] !== expected(chain, LENGTH[chain], cycle)) begin")
    lines.append("            if (wrong[chain] == 0)")
    lines.append("              first[chain] = $sformatf(\"scan_out[%0d] = %b, %b expected, in cycle %0d\", chain,")
    lines.append("                                       scan_out[chain], expected(chain, LENGTH[chain], cycle), cycle);")
    lines.append("            wrong[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle % 500 == 0)")
    lines.append("        $display(\"%s: %%0d cycles shifted\", cycle);" % args.name)
    lines.append("    end")
    lines.append("")
    lines.append("    // Read every probe after the last cycle")
    lines.append("    begin")
    lines.append("      automatic int unsigned broken = 0;")
    lines.append("      automatic int unsigned inverted = 0;")
    lines.append("      automatic int unsigned failed = 0;")
    lines.append("      automatic string probe_fault = \"\";")
    lines.append("      for (int number = 0; number < PROBES; number++) begin")
    lines.append("        logic want;")
    lines.append("        want = expected(PROBE_CHAIN[number], PROBE_STAGE[number], CYCLES);")
    lines.append("        if (probe[number] !== want) begin")
    lines.append("          if ($isunknown(probe[number]))")
    lines.append("            broken++;")
    lines.append("          else")
    lines.append("            inverted++;")
    lines.append("          if (probe_fault == \"\")")
    lines.append("            probe_fault = $sformatf(\"stage %0d of chain %0d (%s) is %b, %b expected\",")
    lines.append("                                    PROBE_STAGE[number], PROBE_CHAIN[number], PROBE_NAME[number],")
    lines.append("                                    probe[number], want);")
    lines.append("        end")
    lines.append("      end")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (wrong[chain] != 0) begin")
    lines.append("          $display(\"%s: chain %%0d: %%0d wrong bits at scan_out, first %%s\", chain, wrong[chain], first[chain]);"
                 % args.name)
    lines.append("          failed++;")
    lines.append("        end")
    lines.append("      end")
    lines.append("      $display(\"%s: %%0d probes along the chains, %%0d unknown and %%0d wrong\", PROBES, broken, inverted);"
                 % args.name)
    lines.append("      if (probe_fault != \"\")")
    lines.append("        $display(\"%s: first wrong probe: %%s\", probe_fault);" % args.name)
    lines.append("      if (failed != 0 || broken != 0 || inverted != 0 || compared == 0 || LEFT_OFF != \"\") begin")
    lines.append("        $display(\"FAIL %s: %%0d of %%0d chains wrong at scan_out, %%0d probes unknown, %%0d wrong%%s\","
                 % args.name)
    lines.append("                 failed, CHAINS, broken, inverted, LEFT_OFF == \"\" ? \"\" : {\", \", LEFT_OFF});")
    lines.append("        $fatal(1);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"PASS %s: %d chains of %d to %d flops shift %d bits each through to scan_out, %d probes right\");"
                 % (args.name, count, min(chain.length for chain in chains), longest, PATTERN_BITS, len(probes)))
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    layout.run(main)

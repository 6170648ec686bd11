#!/usr/bin/env python3
"""Damaged copies of good inputs, to see each check fail."""

import argparse
import json
import os
import re
import shutil
import sys


def damaged_lines(source, target, change):
    """Copy a file line by line through change(), which returns the new line and whether it changed it."""
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line, hit = change(line)
            changed += hit
            writer.write(line)
    return changed


def cellmix(args):
    """Every logic cell SLVT, and every buffer named as a hold buffer."""
    section = [False]
    buffers = [0]

    def change(line):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section[0] = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section[0] = False
        if not section[0] or words[:1] != ["-"] or re.match(r"^(FILLER|DECAP|TAPCELL)", words[2]):
            return line, 0
        master = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", words[2])
        name = words[1]
        if master.startswith("BUF"):
            buffers[0] += 1
            name = "hold%d" % (900000 + buffers[0])
        return line.replace(" %s %s " % (words[1], words[2]), " %s %s " % (name, master), 1), 1

    return damaged_lines(args.input, args.output, change)


def utilization(args):
    """Every second row of the core removed."""
    rows = [0]

    def change(line):
        if line.startswith("ROW "):
            rows[0] += 1
            if rows[0] % 2 == 0:
                return "", 1
        return line, 0

    return damaged_lines(args.input, args.output, change)


def pins(args):
    """Tile 3 half an M4 track higher, and tile 12 moved 12 um east."""
    def change(line):
        found = re.match(r"^(\s*- gen_tile\\\[(\d+)\\\]\.u_tile bary_tile .*\(\s*)(-?\d+) (-?\d+)(\s*\).*)$", line, re.S)
        if not found or found.group(2) not in ("3", "12"):
            return line, 0
        x, y = int(found.group(3)), int(found.group(4))
        if found.group(2) == "3":
            y += 24
        else:
            x += 12000
        return "%s%d %d%s" % (found.group(1), x, y, found.group(5)), 1

    return damaged_lines(args.input, args.output, change)


def m7(args):
    """Every tenth routing blockage on M7 removed."""
    blockages = [0]

    def change(line):
        if re.match(r"^\s*- LAYER M7\b", line):
            blockages[0] += 1
            if blockages[0] % 10 == 0:
                return "", 1
        return line, 0

    changed = damaged_lines(args.input, args.output, change)
    if changed:
        fix_count(args.output, "BLOCKAGES", -changed)
    return changed


def fix_count(path, section, delta):
    """Correct the count on a section's first line after lines were taken out."""
    text = open(path).read()
    text = re.sub(r"^%s (\d+) ;" % section, lambda m: "%s %d ;" % (section, int(m.group(1)) + delta), text, 1,
                  flags=re.M)
    open(path, "w").write(text)


def late_clock(args):
    """Tile 3's clk pin fed through eight more buffers."""
    text = open(args.input).read()
    found = re.search(r"(bary_tile\s+\\gen_tile\[3\]\.u_tile\s+\(.*?\.clk\()([^)]+?)(\s*\))", text, re.S)
    if not found:
        return 0
    source = found.group(2).strip()
    stages = 8
    buffers = []
    for stage in range(stages):
        wire_in = source if stage == 0 else "damage_clk_%d" % stage
        buffers.append(" BUFx2_ASAP7_75t_R damage_clk_buffer_%d (.A(%s),\n    .Y(damage_clk_%d));"
                       % (stage, wire_in, stage + 1))
    text = text[:found.start(2)] + "damage_clk_%d" % stages + text[found.end(2):]
    declarations = "".join(" wire damage_clk_%d;\n" % (stage + 1) for stage in range(stages))
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    text = re.sub(r"\bendmodule\b", "\n".join(buffers) + "\nendmodule", text, 1)
    open(args.output, "w").write(text)
    return 1


def scan_links(args, invert):
    """A scan link in the middle of the netlist cut, or inverted."""
    text = open(args.input).read()
    links = list(re.finditer(r"\.SI\(([^)]*)\)", text))
    if not links:
        return 0
    link = links[len(links) // 2]
    net = link.group(1).strip()
    if invert:
        replacement = ".SI(damage_inverted)"
        inverter = " INVx1_ASAP7_75t_R damage_inverter (.A(%s),\n    .Y(damage_inverted));\n" % net
        text = text[:link.start()] + replacement + text[link.end():]
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        text = text[:first_wire.start()] + " wire damage_inverted;\n" + text[first_wire.start():]
        text = re.sub(r"\bendmodule\b", inverter + "endmodule", text, 1)
    else:
        text = text[:link.start()] + ".SI()" + text[link.end():]
    print("damage: %s the scan link on net %s" % ("inverted" if invert else "cut", net))
    open(args.output, "w").write(text)
    return 1


def ring_reset(args):
    """The top's ring output flag left out of the ring reset, so that it holds whatever it starts with."""
    shutil.copytree(args.input, args.output, dirs_exist_ok=True)
    path = os.path.join(args.output, "bary_top_ring.sv")
    text = open(path).read()
    new = text.replace("ring_out_valid <= 1'b0;", "ring_out_valid <= ring_out_valid;", 1)
    new = new.replace("ring_out_valid <= return_valid;", "ring_out_valid <= ring_out_valid ^ return_valid;", 1)
    if new.count("ring_out_valid <= ring_out_valid") != 2:
        return 0
    open(path, "w").write(new)
    return 1


def frozen_list(args):
    """One cell name added to an ECO stage's list of changed cells."""
    text = open(args.input).read()
    if "damage_added_cell" in text.split():
        return 0
    if text and not text.endswith("\n"):
        text += "\n"
    open(args.output, "w").write(text + "damage_added_cell\n")
    return 1


def report_digest(args):
    """The digest of the DEF that a sign-off report read, changed as if another DEF had been extracted."""
    report = json.load(open(args.input))
    changed = 0
    for path, digest in report.get("inputs", {}).items():
        if path.endswith(".def"):
            report["inputs"][path] = "00000000" + digest[8:]
            changed += 1
    json.dump(report, open(args.output, "w"), indent=1)
    return changed


DAMAGES = {
    "cellmix": cellmix,
    "utilization": utilization,
    "pins": pins,
    "m7": m7,
    "late-clock": late_clock,
    "cut-scan-link": lambda args: scan_links(args, False),
    "inverted-scan-link": lambda args: scan_links(args, True),
    "ring-reset": ring_reset,
    "frozen-list": frozen_list,
    "report-digest": report_digest,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    if not os.path.exists(args.input):
        print("damage: missing input %s" % args.input)
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    changed = DAMAGES[args.damage](args)
    if not changed:
        print("damage: nothing to damage in %s" % args.input)
        sys.exit(1)
    print("damage: %s copy of %s written to %s (%d changes)" % (args.damage, args.input, args.output, changed))


if __name__ == "__main__":
    main()

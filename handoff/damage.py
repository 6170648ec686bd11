#!/usr/bin/env python3
"""Damaged copies of hand-off views and sign-off reports, to see each hand-off check fail."""

import argparse
import json
import re
import sys


def copy_lines(source, target, change):
    """Copy a file line by line through change(line, state), which returns the new line; count the changes."""
    state = {"changed": 0}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(change(line, state))
    return state["changed"]


def report_verdict(args):
    """The sign-off verdict turned to FAIL."""
    with open(args.input) as reader:
        report = json.load(reader)
    report["verdict"] = "FAIL"
    with open(args.output, "w") as writer:
        json.dump(report, writer)
    return 1


def report_lvs(args):
    """The sign-off LVS turned to a failure with one short."""
    with open(args.input) as reader:
        report = json.load(reader)
    lvs = report["checks"]["lvs"]
    lvs["status"] = "fail"
    for item in lvs["items"]:
        if item["name"] == "shorts":
            item["status"] = "fail"
            item["text"] = "1 shorts"
    with open(args.output, "w") as writer:
        json.dump(report, writer)
    return 1


def def_moved(args):
    """The first placed component moved one site east."""
    def change(line, state):
        found = re.match(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", line, re.S)
        if found and not state["changed"]:
            state["changed"] = 1
            return "%s%d%s" % (found.group(1), int(found.group(2)) + 54, found.group(3))
        return line
    return copy_lines(args.input, args.output, change)


def lef_pin(args):
    """The first signal pin's first shape moved one M4 track north."""
    def change(line, state):
        words = line.split()
        if words[:1] == ["PIN"]:
            state["pin"] = words[1]
        if words[:1] == ["USE"] and "pin" in state:
            state["signal"] = words[1] in ("SIGNAL", "CLOCK")
        if words[:1] == ["RECT"] and state.get("signal") and not state["changed"]:
            state["changed"] = 1
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            print("damage: pin %s moved from y %g to %g" % (state["pin"], y1, y1 + 0.048))
            return line.replace(" ".join(words[1:5]), "%g %g %g %g" % (x1, y1 + 0.048, x2, y2 + 0.048))
        return line
    return copy_lines(args.input, args.output, change)


def netlist_swap(args):
    """The nets of two single-bit instance pins swapped, in two instances far apart."""
    with open(args.input) as reader:
        lines = reader.readlines()
    pins = [number for number, line in enumerate(lines) if re.match(r"^\s*\.A\([^{}()]+\)[,)]", line)]
    if len(pins) < 2:
        sys.exit("FAIL damage: the netlist has too few input pins A")
    first, second = pins[len(pins) // 3], pins[2 * len(pins) // 3]
    net_first = re.search(r"\.A\(([^()]+)\)", lines[first]).group(1)
    net_second = re.search(r"\.A\(([^()]+)\)", lines[second]).group(1)
    lines[first] = lines[first].replace("(%s)" % net_first, "(%s)" % net_second, 1)
    lines[second] = lines[second].replace("(%s)" % net_second, "(%s)" % net_first, 1)
    print("damage: swapped %s and %s" % (net_first.strip(), net_second.strip()))
    with open(args.output, "w") as writer:
        writer.writelines(lines)
    return 2


def spef_drop(args):
    """One instance pin dropped from the connections of a net of three pins or more."""
    with open(args.input) as reader:
        lines = reader.readlines()
    conn = None
    for number, line in enumerate(lines):
        if line.startswith("*CONN"):
            conn = number
        elif conn is not None and line.startswith("*CAP"):
            pins = [at for at in range(conn + 1, number) if lines[at].startswith("*I ")]
            if len(pins) >= 3:
                print("damage: dropped %s" % lines[pins[-1]].split()[1])
                del lines[pins[-1]]
                break
            conn = None
    else:
        sys.exit("FAIL damage: no net with three instance pins")
    with open(args.output, "w") as writer:
        writer.writelines(lines)
    return 1


def sdc_uncertainty(args):
    """The setup uncertainty of clk raised by 2 ps."""
    def change(line, state):
        found = re.match(r"^(set_clock_uncertainty -setup )([\d.]+)( clk\s*)$", line, re.S)
        if found:
            state["changed"] += 1
            return "%s%f%s" % (found.group(1), float(found.group(2)) + 2.0, found.group(3))
        return line
    return copy_lines(args.input, args.output, change)


KINDS = {
    "report-verdict": report_verdict,
    "report-lvs": report_lvs,
    "def-moved": def_moved,
    "lef-pin": lef_pin,
    "netlist-swap": netlist_swap,
    "spef-drop": spef_drop,
    "sdc-uncertainty": sdc_uncertainty,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    changed = KINDS[args.kind](args)
    if not changed:
        sys.exit("FAIL damage: %s changed nothing in %s" % (args.kind, args.input))
    print("damage: %s wrote %s (%d changes)" % (args.kind, args.output, changed))


if __name__ == "__main__":
    main()

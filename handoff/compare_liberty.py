#!/usr/bin/env python3
"""Compare a level's timing model with its netlist, port by port, at each corner."""

import argparse
import sys

GROUPS = (
    ("input", "setup", "input setup"),
    ("input", "hold", "input hold"),
    ("output", "late", "clock to output, late"),
    ("output", "early", "clock to output, early"),
)


def read_ports(path):
    """{(kind, port): (clock, period, late slack, early slack)} of one liberty_ports.tcl table."""
    ports = {}
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit("FAIL compare_liberty: %s line %d is not a port row" % (path, number))
            kind, port, clock, period, late, early = words
            ports[(kind, port)] = (clock, float(period), late, early)
    if not ports:
        sys.exit("FAIL compare_liberty: %s holds no port" % path)
    return ports


def arc(kind, quantity, period, late, early):
    """The port's arc value in ps, from its slacks against a zero delay at the port; None where unconstrained."""
    text = late if quantity in ("setup", "late") else early
    try:
        slack = float(text)
    except ValueError:
        return None
    if abs(slack) > 1e20:
        return None
    if kind == "input":
        return period - slack if quantity == "setup" else -slack
    return period - slack if quantity == "late" else slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "MODEL_TSV", "NETLIST_TSV"),
                        required=True)
    parser.add_argument("--apart", action="append", default=[],
                        help="a port whose arcs are reported alone, outside the figures of its group")
    args = parser.parse_args()

    print("%-8s %-6s %-24s %6s %10s %10s %10s  %s" % ("level", "corner", "arcs", "ports", "mean", "min", "max",
                                                         "largest difference at"))
    for corner, model_path, netlist_path in args.corner:
        model = read_ports(model_path)
        netlist = read_ports(netlist_path)
        if set(model) != set(netlist):
            missing = sorted(set(model) ^ set(netlist))
            sys.exit("FAIL compare_liberty: the model and the netlist time different ports, first %s" % (missing[0],))
        for kind, quantity, label in GROUPS:
            differences = []
            untimed = []
            apart = []
            for key in sorted(model):
                if key[0] != kind:
                    continue
                clock, period = netlist[key][0], netlist[key][1]
                in_model = arc(kind, quantity, period, *model[key][2:])
                in_netlist = arc(kind, quantity, period, *netlist[key][2:])
                if in_model is None or in_netlist is None:
                    if (in_model is None) != (in_netlist is None):
                        untimed.append("%s (%s)" % (key[1], "model" if in_model is None else "netlist"))
                    continue
                if key[1] in args.apart:
                    apart.append("%s %s %+.2f" % (key[1], label, in_model - in_netlist))
                    continue
                differences.append((in_model - in_netlist, key[1]))
            if not differences:
                print("%-8s %-6s %-24s %6d %10s" % (args.design, corner, label, 0, "none"))
                continue
            values = [value for value, port in differences]
            largest = max(differences, key=lambda item: abs(item[0]))
            print("%-8s %-6s %-24s %6d %10.2f %10.2f %10.2f  %s" % (
                args.design, corner, label, len(values), sum(values) / len(values), min(values), max(values),
                largest[1]))
            if untimed:
                print("         untimed on one side only: %s" % ", ".join(untimed[:8]))
            for line in apart:
                print("         apart: %s" % line)
    print("compare_liberty: differences are model minus netlist in ps; a positive setup, hold or late "
          "difference is pessimistic, a positive early difference optimistic")


if __name__ == "__main__":
    main()

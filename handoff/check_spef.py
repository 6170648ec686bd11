#!/usr/bin/env python3
"""The hand-off SPEF against the hand-off netlist: every net and every instance pin."""

import argparse
import sys

import views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their bus pins")
    args = parser.parse_args()
    failures = []

    # Read both views
    try:
        macros = {}
        for lef in args.lef:
            macros.update(views.read_lef_pins(lef))
        ports, instances, netlist_nets = views.read_verilog_connectivity(args.netlist, args.design,
                                                                         views.lef_buses(macros))
        spef_nets = views.read_spef_connectivity(args.spef)
    except (OSError, views.ViewError) as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1
    print("%s: netlist %d nets, SPEF %d nets" % (args.name, len(netlist_nets), len(spef_nets)))

    # Each SPEF net must be a netlist net of the same name that joins the same pins
    for net, pins in spef_nets.items():
        if net not in netlist_nets:
            failures.append("SPEF net %s is not in the netlist" % net)
            continue
        missing = netlist_nets[net] - pins
        extra = pins - netlist_nets[net]
        if extra:
            failures.append("SPEF net %s joins %s, which the netlist net does not" %
                            (net, ", ".join("/".join(pin) for pin in sorted(extra)[:3])))
        if missing:
            failures.append("SPEF net %s leaves out %s of the netlist net" %
                            (net, ", ".join("/".join(pin) for pin in sorted(missing)[:3])))

    # A netlist net may lack parasitics only where it joins a single pin
    single = 0
    for net, pins in netlist_nets.items():
        if net in spef_nets:
            continue
        if len(pins) > 1:
            failures.append("netlist net %s joins %d pins and has no parasitics" % (net, len(pins)))
        else:
            single += 1
    pins = sum(len(pins) for pins in spef_nets.values())
    print("%s: %d nets with %d pins compared, %d single-pin nets without parasitics" % (
        args.name, len(spef_nets), pins, single))

    if failures:
        for failure in failures[:20]:
            print("%s: %s" % (args.name, failure))
        print("FAIL %s: %d differences between the SPEF and the netlist, first: %s" % (args.name, len(failures),
                                                                                      failures[0]))
        return 1
    print("PASS %s: every net of the netlist with two pins or more has parasitics on exactly its pins (%d nets)" %
          (args.name, len(spef_nets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

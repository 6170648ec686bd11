#!/usr/bin/env python3
"""The hand-off netlist against the layout that sign-off read, and the sign-off LVS of that layout."""

import argparse
import hashlib
import json
import sys

import views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def partition(nets):
    """{pin: net} of every connected pin."""
    owner = {}
    for net, pins in nets.items():
        for pin in pins:
            owner[pin] = net
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off read")
    parser.add_argument("--gds", required=True, help="the GDS that is handed over")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin uses and buses")
    parser.add_argument("--report", required=True, help="the sign-off report of the level")
    parser.add_argument("--def-key", required=True, help="the DEF's path among the report's inputs")
    parser.add_argument("--gds-key", required=True, help="the GDS's path among the report's inputs")
    args = parser.parse_args()
    failures = []

    # Read the sign-off report and its LVS result
    print("%s: reading %s" % (args.name, args.report))
    try:
        with open(args.report) as reader:
            report = json.load(reader)
        lvs = report["checks"]["lvs"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s: the sign-off report cannot be read for its LVS result (%s)" % (args.name, error))
        return 1
    print("%s: sign-off %s, verdict %s, lvs %s" % (args.name, report.get("version"), report.get("verdict"),
                                                   lvs.get("status")))
    for item in lvs.get("items", []):
        print("%s:   lvs %s %s: %s" % (args.name, item.get("status"), item.get("name"), item.get("text")))
    for note in lvs.get("notes", []):
        print("%s:   lvs note: %s" % (args.name, note))
    if lvs.get("status") != "pass" or not lvs.get("items"):
        failures.append("the sign-off LVS did not pass")
    for item in lvs.get("items", []):
        if item.get("status") != "pass":
            failures.append("LVS item %s is %s" % (item.get("name"), item.get("status")))

    # Match the DEF and GDS with the ones that sign-off read
    for key, path in ((args.def_key, args.def_file), (args.gds_key, args.gds)):
        if key not in inputs:
            failures.append("the report lists no input %s" % key)
            continue
        actual = sha256(path)
        if actual != inputs[key]:
            failures.append("%s differs from %s that sign-off read (%s, not %s)" % (path, key, actual[:16],
                                                                                    inputs[key][:16]))
        else:
            print("%s: %s is the %s that sign-off read (%s)" % (args.name, path, key, actual[:16]))

    # Read the layout and the netlist
    try:
        macros = {}
        for lef in args.lef:
            macros.update(views.read_lef_pins(lef))
        components, def_nets, units, die = views.read_def_connectivity(args.def_file)
        ports, instances, netlist_nets = views.read_verilog_connectivity(args.netlist, args.design,
                                                                         views.lef_buses(macros))
    except (OSError, views.ViewError) as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1
    print("%s: DEF %d components and %d nets, netlist %d instances and %d nets" % (
        args.name, len(components), len(def_nets), len(instances), len(netlist_nets)))

    # Compare the instances; only masters without signal pins may be left out of the netlist
    physical = {name for name, macro in macros.items()
                if macro["pins"] and all(pin["use"] in ("POWER", "GROUND") for pin in macro["pins"].values())}
    left_out = 0
    for name, master in components.items():
        if name in instances:
            if instances[name] != master:
                failures.append("instance %s is %s in the DEF and %s in the netlist" % (name, master,
                                                                                       instances[name]))
        elif master in physical:
            left_out += 1
        elif master not in macros:
            failures.append("instance %s of %s, whose LEF was not given, is missing from the netlist" %
                            (name, master))
        else:
            failures.append("instance %s of %s is missing from the netlist" % (name, master))
    for name in instances:
        if name not in components:
            failures.append("netlist instance %s is not in the DEF" % name)
    print("%s: %d instances of %d masters without signal pins are left out of the netlist" % (
        args.name, left_out, len(physical & set(components.values()))))

    # Compare the connections, pin by pin
    def_owner = partition(def_nets)
    netlist_owner = partition(netlist_nets)
    for pin in sorted(set(def_owner) | set(netlist_owner)):
        if pin not in netlist_owner:
            failures.append("%s is connected in the DEF (%s) and not in the netlist" % ("/".join(pin),
                                                                                     def_owner[pin]))
        elif pin not in def_owner:
            failures.append("%s is connected in the netlist (%s) and not in the DEF" % ("/".join(pin),
                                                                                     netlist_owner[pin]))
    compared = 0
    for net, pins in def_nets.items():
        owners = {netlist_owner.get(pin) for pin in pins}
        owners.discard(None)
        if len(owners) > 1:
            failures.append("DEF net %s is split over netlist nets %s" % (net, ", ".join(sorted(owners))))
        elif owners and netlist_nets[owners.pop()] != pins:
            failures.append("DEF net %s and its netlist net join different pins" % net)
        compared += 1
    print("%s: %d nets and %d connected pins compared" % (args.name, compared, len(def_owner)))

    # Report
    if failures:
        for failure in failures[:20]:
            print("%s: %s" % (args.name, failure))
        print("FAIL %s: %d differences between the netlist, the layout that sign-off read and its LVS, first: %s" %
              (args.name, len(failures), failures[0]))
        return 1
    print("PASS %s: the netlist joins the %d pins of the signed-off DEF exactly, whose GDS passed sign-off's LVS" %
          (args.name, len(def_owner)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

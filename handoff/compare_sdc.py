#!/usr/bin/env python3
"""Worst slacks under the standalone SDCs against the slacks of the sign-off report."""

import argparse
import json
import re
import sys

KINDS = ("setup", "output_setup", "hold", "output_hold")


def read_slacks(path):
    """{kind: ps or None} from the SLACK lines of an sdc_slack.tcl log."""
    slacks = {}
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if words[:1] == ["SLACK"] and len(words) >= 3:
                slacks[words[1]] = None if words[2] == "none" else float(words[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--run", action="append", nargs=3, metavar=("MODE", "CORNER", "LOG"), required=True)
    args = parser.parse_args()
    failures = []

    try:
        with open(args.report) as reader:
            items = {item["name"]: item["text"] for item in json.load(reader)["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s: the report's slack items cannot be read (%s)" % (args.name, error))
        return 1

    print("%-6s %-6s %-13s %12s %12s %8s" % ("mode", "corner", "check", "sign-off ps", "standalone", "diff"))
    for mode, corner, log in args.run:
        try:
            slacks = read_slacks(log)
        except OSError as error:
            failures.append("%s %s: %s" % (mode, corner, error))
            continue
        for kind in KINDS:
            key = "%s/%s/%s" % (kind, mode, corner.upper())
            standalone = slacks.get(kind, "missing")
            found = re.match(r"^\s*(-?[\d.]+(?:e-?\d+)?) ns", items.get(key, ""))
            signoff = float(found.group(1)) * 1000.0 if found else None
            if standalone == "missing":
                failures.append("%s: the standalone session printed no %s slack" % (key, kind))
                continue
            if signoff is None and standalone is None:
                print("%-6s %-6s %-13s %12s %12s %8s" % (mode, corner, kind, "none", "none", ""))
                continue
            if signoff is None or standalone is None:
                failures.append("%s: sign-off has %s and the standalone SDC %s" % (key, signoff, standalone))
                continue
            difference = standalone - signoff
            print("%-6s %-6s %-13s %12.2f %12.2f %8.2f" % (mode, corner, kind, signoff, standalone, difference))
            if abs(difference) > args.tolerance:
                failures.append("%s differs by %.2f ps" % (key, difference))

    # Name each failing mode apart, so that a miss of one mode can be listed alone
    if failures:
        for failure in failures:
            print("%s: %s" % (args.name, failure))
        for mode in sorted({mode for mode, corner, log in args.run}):
            missed = [failure for failure in failures if "/%s/" % mode in failure or failure.startswith(mode + " ")]
            if missed:
                print("FAIL %s-%s: %d slacks differ from sign-off by more than %g ps or are missing, first: %s" % (
                    args.name, mode, len(missed), args.tolerance, missed[0]))
        return 1
    print("PASS %s: every worst slack of the standalone SDCs is within %g ps of sign-off's" % (args.name,
                                                                                              args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())

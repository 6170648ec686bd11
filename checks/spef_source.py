#!/usr/bin/env python3
"""Source of a level's sign-off parasitics."""

import argparse
import hashlib
import json
import os
import sys

CORNERS = ("SS", "TT", "FF")


def finish(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    sys.exit(0 if passed else 1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its parasitics")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the parasitics must come from")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    name = args.name

    # Read the sign-off run's report
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        finish(name, False, f"no sign-off report {report_path}")
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        finish(name, False, f"unreadable report {report_path}: {error}")
    status = report.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        finish(name, False, f"the parasitics check of {report_path} is '{status}', not pass")

    # Compare the DEF that it read with the one to be timed
    if not os.path.isfile(args.def_path):
        finish(name, False, f"missing DEF {args.def_path}")
    inputs = report.get("inputs", {})
    recorded = inputs.get(os.path.relpath(args.def_path))
    if recorded is None:
        read = [path for path in inputs if path.endswith(".def")]
        finish(name, False, f"{report_path} was extracted from {', '.join(read) or 'no DEF'}, not {args.def_path}")
    actual = digest(args.def_path)
    if recorded != actual:
        finish(name, False, f"{report_path} was extracted from another DEF: sha256 {recorded[:12]} recorded, "
               f"{actual[:12]} in {args.def_path}")

    # Check the netlist and every corner's file
    files = [os.path.join(args.signoff, "layout", "final.v")]
    files += [os.path.join(args.signoff, "parasitics", f"{corner}.spef") for corner in CORNERS]
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            finish(name, False, f"missing {path}")
    finish(name, True, f"{args.signoff} holds sign-off's netlist and SS, TT and FF parasitics of {args.def_path} "
           f"(sha256 {actual[:12]})")


if __name__ == "__main__":
    main()

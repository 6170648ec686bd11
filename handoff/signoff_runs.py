#!/usr/bin/env python3
"""The sign-off run that a level's hand-off rests on: its verdict, and the files it read against those handed over."""

import argparse
import hashlib
import json
import os
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--run-name", help="the name of that configuration's runs, when it is not the level's")
    parser.add_argument("--report", required=True, help="the report.json of the level's sign-off run")
    parser.add_argument("--build", action="append", default=[], metavar="CONFIGURED=ACTUAL",
                        help="a build folder as the configuration names it, and the folder handed over")
    parser.add_argument("--manifest", required=True, help="lines for the hand-off's manifest")
    args = parser.parse_args()
    failures = []

    # Read the report and the configuration
    print("%s: reading %s" % (args.name, args.report))
    try:
        with open(args.report) as reader:
            report = json.load(reader)
        with open(args.config, "rb") as reader:
            config = tomllib.load(reader)
        verdict = report["verdict"]
        inputs = report["inputs"]
        version = report["version"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s: the report or configuration cannot be read (%s)" % (args.name, error))
        return 1
    run = next((str(report[key]) for key in ("run", "run_id", "id") if key in report), "none recorded")
    print("%s: sign-off %s of %s, verdict %s, run id %s" % (args.name, version, report.get("name"), verdict, run))
    run_name = args.run_name or args.level
    if report.get("name") != run_name:
        failures.append("the report is of %s, not %s" % (report.get("name"), run_name))
    if report.get("top") != args.level:
        failures.append("the report's design is %s, not %s" % (report.get("top"), args.level))
    if verdict != "PASS":
        failures.append("the verdict is %s, not PASS" % verdict)
    if report.get("not_run"):
        failures.append("checks were not run: %s" % ", ".join(report["not_run"]))

    # Name the files that the hand-off takes from this run: the level's layout, and the views of its blocks, with the
    # configuration's [vars] put in as sign-off puts them in a run without -D
    variables = config.get("vars", {})

    def expand(path):
        if not isinstance(path, str):
            return path
        for key in sorted(variables, key=len, reverse=True):
            path = path.replace("$" + key, str(variables[key]))
        return path

    files = {key: expand(value) for key, value in config.get("files", {}).items()}
    taken = [("DEF", files.get("def")), ("GDS", files.get("gds"))]
    for macro in config.get("macro", []):
        for kind in ("lef", "gds"):
            if kind in macro:
                taken.append(("%s %s" % (macro["name"], kind.upper()), expand(macro[kind])))
        for corner, path in sorted(macro.get("lib", {}).items()):
            taken.append(("%s Liberty %s" % (macro["name"], corner), expand(path)))
    if not files.get("def"):
        failures.append("the configuration names no DEF")

    # Compare each with the checksum that the report lists among its inputs
    folders = [entry.split("=", 1) for entry in args.build]
    lines = ["# sign-off of %s (%s): signoff %s, verdict %s, run id %s, report %s (sha256 %s)" % (
        args.level, run_name, version, verdict, run, os.path.abspath(args.report), sha256(args.report))]
    for label, configured in taken:
        if not configured:
            continue
        actual = configured
        for prefix, folder in folders:
            if configured.startswith(prefix.rstrip("/") + "/"):
                actual = os.path.join(folder, configured[len(prefix.rstrip("/")) + 1:])
        if configured not in inputs:
            failures.append("the report lists no input %s" % configured)
            continue
        if not os.path.isfile(actual):
            failures.append("%s is missing" % actual)
            continue
        checksum = sha256(actual)
        if checksum != inputs[configured]:
            failures.append("%s %s differs from the %s that sign-off read (%s, not %s)" % (
                label, actual, configured, checksum[:16], inputs[configured][:16]))
            continue
        print("%s: %s %s is the file that sign-off read as %s" % (args.name, label, actual, configured))
        lines.append("# %s read by sign-off of %s: %s  %s" % (label, args.level, checksum, configured))

    if failures:
        for failure in failures:
            print("%s: %s" % (args.name, failure))
        print("FAIL %s: the hand-off of %s does not rest on a passed sign-off run, first: %s" % (
            args.name, args.level, failures[0]))
        return 1
    with open(args.manifest, "w") as writer:
        writer.write("\n".join(lines) + "\n")
    print("PASS %s: sign-off %s passed %s on the %d files handed over from it" % (args.name, version, args.level,
                                                                                len(lines) - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())

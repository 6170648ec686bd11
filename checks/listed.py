#!/usr/bin/env python3
# Misses listed as open

import argparse
import re
import subprocess
import sys

FAIL_LINE = re.compile(r"^FAIL\s+(\S.*?)(?::\s|\s{2,})")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Run a check and pass it only if every failed item is listed.")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("listed: no command given")

    # Run the check and echo its output
    print("listed: running %s" % " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    # Item names with spaces are keyed with hyphens
    failed = [match.group(1).replace(" ", "-") for match in map(FAIL_LINE.match, result.stdout.splitlines()) if match]

    # A failure without a named item is never excused
    if result.returncode != 0 and not failed:
        print("FAIL listed: the check exited %d without naming a failed item" % result.returncode)
        return 1
    if result.returncode == 0:
        print("listed: the check passed")
        return 0

    # Compare the failed items with the open list
    keys = pending_keys(args.pending)
    unlisted = [name for name in failed if name not in keys]
    for name in failed:
        print("listed: %s %s" % (name, "is open in " + args.pending if name in keys else "is NOT listed"))
    if unlisted:
        print("FAIL listed: %d failed items are not listed: %s" % (len(unlisted), " ".join(unlisted)))
        return 1
    print("listed: every failed item is listed as open")
    return 0


if __name__ == "__main__":
    sys.exit(main())

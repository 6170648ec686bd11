#!/usr/bin/env python3
"""Results of the tile enable restore runs"""

import argparse
import re
import sys
from pathlib import Path


def seed_result(logs, seed):
    """Return the outcome of one seed (pass, fail or none) and its failure lines."""
    log = logs / f"seed_{seed}.log"
    code = logs / f"seed_{seed}.rc"
    if not log.is_file() or not code.is_file():
        return "none", [f"no log or exit code for seed {seed}"]
    text = log.read_text(errors="replace")
    exit_code = code.read_text().strip()
    failures = [line for line in text.splitlines() if re.match(rf"FAIL \w+ seed {seed}:", line)]
    errors = [line for line in text.splitlines() if line.startswith("ERROR") and "BENCH FAIL" not in line]
    passed = re.search(rf"^BENCH PASS seed {seed}$", text, re.M)
    if passed and exit_code == "0" and not failures and not errors:
        return "pass", []
    if passed or re.search(rf"BENCH FAIL seed {seed}:", text):
        return "fail", failures + errors + [f"seed {seed} failed (exit {exit_code}), see {log}"]
    return "none", [f"seed {seed} ended without a result (exit {exit_code}), see {log}"]


def read_misses(path):
    """Listed misses: seed, the check that it fails, then the reason; # starts a comment."""
    misses = {}
    if path is None:
        return misses
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            seed, kind, reason = line.split(None, 2)
            misses[int(seed)] = (kind, reason)
    return misses


def only_kind(lines, kind):
    """True when every check line is of the given kind."""
    checks = [line for line in lines if line.startswith("FAIL ") or line.startswith("ERROR")]
    return bool(checks) and all(line.startswith(f"FAIL {kind} ") for line in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--misses")
    parser.add_argument("--must-fail", metavar="KIND")
    args = parser.parse_args()

    seeds = [int(word) for word in args.seeds.split()]
    misses = read_misses(args.misses)
    outcomes = {}
    lines = {}
    for seed in seeds:
        outcomes[seed], lines[seed] = seed_result(args.logs, seed)

    # Seeds without a result fail either run
    broken = [seed for seed in seeds if outcomes[seed] == "none"]
    for seed in broken:
        print(f"FAIL {args.name}: {lines[seed][0]}")

    # Must-fail run: some seed must fail the named check
    if args.must_fail:
        caught = [seed for seed in seeds if any(line.startswith(f"FAIL {args.must_fail} ") for line in lines[seed])]
        failed = [seed for seed in seeds if outcomes[seed] == "fail"]
        kinds = {}
        for seed in failed:
            for kind in {line.split()[1] for line in lines[seed] if line.startswith("FAIL ")}:
                kinds[kind] = kinds.get(kind, 0) + 1
        by_kind = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"{args.name}: {len(failed)} of {len(seeds)} seeds failed (seeds by check: {by_kind or 'none'})")
        for seed in caught:
            first = next(line for line in lines[seed] if line.startswith(f"FAIL {args.must_fail} "))
            print(f"  {first}")
        if broken:
            return 1
        if not caught:
            print(f"FAIL {args.name}: no seed failed the {args.must_fail} check on the bad sequence")
            return 1
        print(f"PASS {args.name}: the {args.must_fail} check failed on the bad sequence as it must")
        return 0

    # Pass run: every seed passes, except the listed misses, which are reported
    passed = [seed for seed in seeds if outcomes[seed] == "pass"]
    listed = [seed for seed in seeds
              if outcomes[seed] == "fail" and seed in misses and only_kind(lines[seed], misses[seed][0])]
    unlisted = [seed for seed in seeds if outcomes[seed] == "fail" and seed not in listed]
    cleared = [seed for seed in seeds if outcomes[seed] == "pass" and seed in misses]
    print(f"{args.name}: {len(passed)} of {len(seeds)} seeds passed")
    for seed in listed:
        print(f"LISTED MISS {args.name} seed {seed}, {misses[seed][0]} check: {misses[seed][1]}")
        for line in lines[seed][:3]:
            print(f"  {line}")
    for seed in unlisted:
        for line in lines[seed][:3]:
            print(line)
    for seed in cleared:
        print(f"FAIL {args.name}: listed miss seed {seed} now passes, so take it off the list")
    if broken or unlisted or cleared:
        print(f"FAIL {args.name}: {len(unlisted)} failing seeds, {len(broken)} without a result")
        return 1
    if listed:
        print(f"PASS {args.name}: every seed passed except {len(listed)} listed {'miss' if len(listed) == 1 else 'misses'}")
    else:
        print(f"PASS {args.name}: every seed passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

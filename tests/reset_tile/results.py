#!/usr/bin/env python3
"""Results of the reset runs: passes with listed misses, must-fail runs and damaged copies."""

import argparse
import re
import sys
from pathlib import Path


def run_result(log, code, seed):
    """Return the outcome of one run (pass, fail or none), its failure lines and the checks that failed."""
    if not log.is_file() or not code.is_file():
        return "none", [f"no log or exit code in {log.parent} for seed {seed}"], set()
    text = log.read_text(errors="replace")
    exit_code = code.read_text().strip()
    failures = [line for line in text.splitlines() if re.match(rf"FAIL \w+ seed {seed}:", line)]
    errors = [line for line in text.splitlines() if line.startswith("ERROR") and "BENCH FAIL" not in line]
    checks = set(re.findall(rf"^FAILED CHECK (\w+) seed {seed}:", text, re.M))
    checks |= {line.split()[1] for line in failures}
    passed = re.search(rf"^BENCH PASS seed {seed}$", text, re.M)
    if passed and exit_code == "0" and not failures and not errors and not checks:
        return "pass", [], checks
    if passed or re.search(rf"BENCH FAIL seed {seed}:", text):
        return "fail", failures + errors + [f"seed {seed} failed (exit {exit_code}), see {log}"], checks
    return "none", [f"seed {seed} ended without a result (exit {exit_code}), see {log}"], checks


def read_misses(path):
    """Listed misses: run, seed, the check that it fails, then the reason; # starts a comment."""
    misses = {}
    if path is None:
        return misses
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            run, seed, check, reason = line.split(None, 3)
            misses[(run, int(seed))] = (check, reason)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path, help="folder with one folder of logs for each run")
    parser.add_argument("--runs", required=True, help="names of the runs, each a folder under --logs")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--misses")
    parser.add_argument("--must-fail", metavar="CHECK", help="some seed of every run must fail this check")
    parser.add_argument("--must-fail-seed", type=int, action="append", default=[],
                        help="a seed that must be among those failing the check")
    parser.add_argument("--damages", help="file of damage names and the check that each must fail")
    parser.add_argument("--only", metavar="CHECK", action="append", default=[],
                        help="judge the runs by these checks alone, for a bench whose other checks do not apply")
    args = parser.parse_args()

    seeds = [int(word) for word in args.seeds.split()]
    runs = args.runs.split()
    misses = read_misses(args.misses)
    outcomes = {}
    broken = []
    for run in runs:
        for seed in seeds:
            folder = args.logs / run
            outcomes[(run, seed)] = run_result(folder / f"seed_{seed}.log", folder / f"seed_{seed}.rc", seed)
            if outcomes[(run, seed)][0] == "none":
                broken.append((run, seed))
                print(f"FAIL {args.name}: {run}: {outcomes[(run, seed)][1][0]}")

    # Damaged copies: each must fail its own check
    if args.damages:
        expected = dict(line.split()[:2] for line in Path(args.damages).read_text().splitlines() if line.strip())
        missed = []
        for run in runs:
            for seed in seeds:
                state, _, checks = outcomes[(run, seed)]
                shown = ", ".join(sorted(checks)) or "none"
                if state == "none":
                    continue
                if expected[run] in checks:
                    print(f"  {run} (seed {seed}): {expected[run]} failed as it must (checks failed: {shown})")
                else:
                    missed.append(run)
                    print(f"FAIL {args.name}: {run} (seed {seed}) did not fail the {expected[run]} check "
                          f"(checks failed: {shown})")
        if broken or missed:
            return 1
        print(f"PASS {args.name}: each of {len(runs)} damaged copies failed its check")
        return 0

    # Must-fail runs: some seed fails the named check, and so does each named seed
    if args.must_fail:
        bad = False
        for run in runs:
            caught = [seed for seed in seeds if args.must_fail in outcomes[(run, seed)][2]]
            failed = [seed for seed in seeds if outcomes[(run, seed)][0] == "fail"]
            print(f"{args.name}: {run}: {len(failed)} of {len(seeds)} seeds failed, {len(caught)} the "
                  f"{args.must_fail} check (seeds {' '.join(map(str, caught)) or 'none'})")
            for seed in caught[:3]:
                first = next((line for line in outcomes[(run, seed)][1]
                              if line.startswith(f"FAIL {args.must_fail} ")), None)
                if first:
                    print(f"  {first}")
            if not caught:
                print(f"FAIL {args.name}: {run}: no seed failed the {args.must_fail} check")
                bad = True
            for seed in args.must_fail_seed:
                if seed in seeds and seed not in caught:
                    print(f"FAIL {args.name}: {run}: seed {seed} did not fail the {args.must_fail} check")
                    bad = True
        if broken or bad:
            return 1
        print(f"PASS {args.name}: the {args.must_fail} check failed as it must")
        return 0

    # Runs judged by some checks alone: none of them may fail
    if args.only:
        failed = [key for key in outcomes if outcomes[key][0] != "none" and outcomes[key][2] & set(args.only)]
        for run, seed in outcomes:
            others = sorted(outcomes[(run, seed)][2] - set(args.only))
            if others and (run, seed) not in failed:
                print(f"  {run} seed {seed}: checks not judged here failed: {', '.join(others)}")
        for key in failed:
            for line in outcomes[key][1][:4]:
                print(f"{key[0]}: {line}")
        checks = " and ".join(args.only)
        if broken or failed:
            print(f"FAIL {args.name}: {len(failed)} runs failed the {checks} check")
            return 1
        print(f"PASS {args.name}: no run failed the {checks} check")
        return 0

    # Pass runs: every seed passes, except the listed misses, which are reported
    passed = [key for key in outcomes if outcomes[key][0] == "pass"]
    listed = []
    unlisted = []
    for key, (state, lines, checks) in outcomes.items():
        if state != "fail":
            continue
        if key in misses and checks == {misses[key][0]}:
            listed.append(key)
        else:
            unlisted.append(key)
    cleared = [key for key in passed if key in misses]
    print(f"{args.name}: {len(passed)} of {len(outcomes)} runs passed ({len(runs)} sequences, {len(seeds)} seeds)")
    for run, seed in listed:
        print(f"LISTED MISS {args.name} {run} seed {seed}, {misses[(run, seed)][0]} check: {misses[(run, seed)][1]}")
        for line in outcomes[(run, seed)][1][:3]:
            print(f"  {line}")
    for key in unlisted:
        for line in outcomes[key][1][:4]:
            print(f"{key[0]}: {line}")
    for run, seed in cleared:
        print(f"FAIL {args.name}: listed miss {run} seed {seed} now passes, so take it off the list")
    if broken or unlisted or cleared:
        print(f"FAIL {args.name}: {len(unlisted)} failing runs, {len(broken)} without a result")
        return 1
    if listed:
        print(f"PASS {args.name}: every run passed except {len(listed)} listed "
              f"{'miss' if len(listed) == 1 else 'misses'}")
    else:
        print(f"PASS {args.name}: every run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

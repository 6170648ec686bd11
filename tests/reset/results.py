#!/usr/bin/env python3
"""Results of the top-level reset tests"""

import argparse
import re
import sys
from pathlib import Path

COUNT_LINE = re.compile(r"^COUNT (\S+) seed (\d+) (.*?): (.*) (-?\d+) \(interface: (.*)\)$")
EPISODE = re.compile(r"^(core|ring) reset \d+ \((.*), (\d+) (?:clk|ring) cycles\)$")


def run_result(logs, run):
    """Return the outcome of one run (pass, fail or none), its failure lines and its count lines."""
    case, seed = run.split(":")
    stem = logs / f"{case}_{seed}"
    log = Path(f"{stem}.log")
    code = Path(f"{stem}.rc")
    if not log.is_file() or not code.is_file():
        return "none", [f"no log or exit code for {run}"], []
    text = log.read_text(errors="replace")
    exit_code = code.read_text().strip()
    lines = text.splitlines()
    failures = [line for line in lines if re.match(rf"FAIL \w+ case {case} seed {seed}:", line)]
    errors = [line for line in lines if line.startswith("ERROR") and "BENCH FAIL" not in line]
    counts = [line for line in lines if line.startswith("COUNT ")]
    unparsed = [line for line in counts if not COUNT_LINE.match(line)]
    failures += [f"FAIL count case {case} seed {seed}: unparsed count line: {line}" for line in unparsed]
    passed = re.search(rf"^BENCH PASS case {case} seed {seed}$", text, re.M)
    if passed and exit_code == "0" and not failures and not errors:
        return "pass", [], counts
    if passed or re.search(rf"BENCH FAIL case {case} seed {seed}:", text):
        return "fail", failures + errors + [f"{run} failed (exit {exit_code}), see {log}"], counts
    return "none", [f"{run} ended without a result (exit {exit_code}), see {log}"], counts


def kinds_of(lines):
    """Checks that failed, with design assertions and other errors as 'error'."""
    kinds = set()
    for line in lines:
        if line.startswith("FAIL "):
            kinds.add(line.split()[1])
        elif line.startswith("ERROR"):
            kinds.add("error")
    return kinds


def read_misses(path):
    """Listed misses: case, seed, the check that it fails, then the reason; # starts a comment."""
    misses = {}
    if path is None:
        return misses
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            case, seed, kind, reason = line.split(None, 3)
            misses[f"{case}:{seed}"] = (kind, reason)
    return misses


def reset_class(episode):
    """Group an episode by its reset and length: core at the minimum or long, ring at the minimum or longer."""
    match = EPISODE.match(episode)
    if not match:
        return episode
    domain, what, length = match.group(1), match.group(2), int(match.group(3))
    if domain == "core":
        length_class = "minimum" if length <= 5 else f"{length} cycles"
    else:
        length_class = "minimum" if length <= 3 else f"{length} cycles"
    with_other = "both resets" if any(word in what for word in ("together", "within", "after", "core ends")) \
        else "alone"
    return f"{domain} reset, {length_class}, {with_other}"


def family(case):
    """Runs that share a setting: mid-traffic, start states, and the three sweeps."""
    if case.startswith("start_"):
        return "start state"
    for prefix, name in (("enable_", "0x01 write sweep"), ("table_", "table sweep"), ("exit_", "frame path sweep")):
        if case.startswith(prefix):
            return name
    if case == "open_core":
        return "open transfer"
    return "mid-traffic"


def summarize_counts(name, count_lines):
    """One line a count: the values over every reset of its class and runs of its setting, against the interface."""
    values = {}
    interface = {}
    for line in count_lines:
        match = COUNT_LINE.match(line)
        if not match:
            continue
        case, _, episode, count, value, text = match.groups()
        key = (f"{family(case)}, {reset_class(episode)}", count)
        values.setdefault(key, []).append(int(value))
        interface[key] = text
    print(f"{name}: measured counts, by reset")
    for key in sorted(values):
        measured = sorted(values[key])
        shown = f"{measured[0]}" if measured[0] == measured[-1] else f"{measured[0]} to {measured[-1]}"
        print(f"COUNT {name}, {key[0]}: {key[1]} {shown} over {len(measured)} resets (interface: {interface[key]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--misses")
    parser.add_argument("--must-fail", action="append", default=[], metavar="KIND[:CASE,...]")
    args = parser.parse_args()

    runs = args.runs.split()
    misses = read_misses(args.misses)
    outcomes = {}
    lines = {}
    counts = []
    for run in runs:
        outcomes[run], lines[run], run_counts = run_result(args.logs, run)
        counts += run_counts

    # Runs without a result fail either target
    broken = [run for run in runs if outcomes[run] == "none"]
    for run in broken:
        print(f"FAIL {args.name}: {lines[run][0]}")
    summarize_counts(args.name, counts)

    # Must-fail target: each named check must fail in some run, of the named cases if any are given
    if args.must_fail:
        failed = [run for run in runs if outcomes[run] == "fail"]
        print(f"{args.name}: {len(failed)} of {len(runs)} runs failed")
        for run in failed:
            print(f"  {run}: {', '.join(sorted(kinds_of(lines[run])))}")
        missing = []
        for spec in args.must_fail:
            kind, _, cases = spec.partition(":")
            allowed = set(cases.split(",")) if cases else None
            shown = [run for run in failed if kind in kinds_of(lines[run])
                     and (allowed is None or run.split(":")[0] in allowed)]
            if not shown:
                missing.append(kind)
                print(f"FAIL {args.name}: no run failed the {kind} check"
                      + (f" among cases {cases}" if cases else ""))
                continue
            print(f"{args.name}: the {kind} check fails in {', '.join(shown)}")
            for run in shown:
                first = next(line for line in lines[run] if line.startswith(f"FAIL {kind} "))
                print(f"  {first}")
        if broken or missing:
            return 1
        print(f"PASS {args.name}: {', '.join(spec.partition(':')[0] for spec in args.must_fail)} failed as they must")
        return 0

    # Pass target: every run passes, except the listed misses, which are reported
    passed = [run for run in runs if outcomes[run] == "pass"]
    listed = [run for run in runs if outcomes[run] == "fail" and run in misses
              and kinds_of(lines[run]) == {misses[run][0]}]
    unlisted = [run for run in runs if outcomes[run] == "fail" and run not in listed]
    cleared = [run for run in runs if outcomes[run] == "pass" and run in misses]
    print(f"{args.name}: {len(passed)} of {len(runs)} runs passed")
    for run in listed:
        print(f"LISTED MISS {args.name} {run}, {misses[run][0]} check: {misses[run][1]}")
        for line in lines[run][:3]:
            print(f"  {line}")
    for run in unlisted:
        for line in lines[run][:6]:
            print(line)
    for run in cleared:
        print(f"FAIL {args.name}: listed miss {run} now passes, so take it off the list")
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

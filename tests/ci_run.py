#!/usr/bin/env python3
# CI step runner

import argparse
import os
import signal
import subprocess
import sys
import time


def parse_pairs(text, option):
    pairs = []
    for word in text.split():
        name, separator, value = word.partition(":")
        if not separator or not name or not value:
            sys.exit(f"ci: {option} entry '{word}' is not STEP:VALUE")
        pairs.append((name, value))
    return pairs


def minutes(seconds):
    return f"{int(seconds) // 60}m{int(seconds) % 60:02d}s"


def read_plan(args):
    steps = args.steps.split()
    if len(set(steps)) != len(steps):
        sys.exit("ci: a step stands twice in the step list")

    # Threads of each step
    threads = {}
    for name, value in parse_pairs(args.threads, "--threads"):
        if name not in steps:
            sys.exit(f"ci: --threads names {name}, which is not a step")
        if not value.isdigit() or int(value) < 1:
            sys.exit(f"ci: --threads gives {name} '{value}' threads")
        threads[name] = int(value)
    missing = [step for step in steps if step not in threads]
    if missing:
        sys.exit(f"ci: no thread count for {' '.join(missing)}")

    # Steps that each step needs
    needs = {step: [] for step in steps}
    for name, needed in parse_pairs(args.needs, "--needs"):
        for other in needed.split(","):
            if name not in steps or other not in steps:
                sys.exit(f"ci: --needs entry {name}:{other} names a step that is not in the step list")
            needs[name].append(other)

    # Refuse a cycle, which would leave its steps waiting for ever
    state = {}

    def visit(step, path):
        if state.get(step) == "done":
            return
        if state.get(step) == "open":
            sys.exit(f"ci: the steps need each other: {' -> '.join(path + [step])}")
        state[step] = "open"
        for other in needs[step]:
            visit(other, path + [step])
        state[step] = "done"

    for step in steps:
        visit(step, [])
    return steps, threads, needs


def tail(path, count):
    try:
        with open(path, errors="replace") as log:
            return log.readlines()[-count:]
    except OSError as error:
        return [f"(no log: {error})\n"]


def main():
    parser = argparse.ArgumentParser(description="Run make steps side by side within a number of cores")
    parser.add_argument("--steps", required=True, help="make goals, in the order in which they may start")
    parser.add_argument("--needs", default="", help="STEP:OTHER[,OTHER] entries: OTHER must pass before STEP")
    parser.add_argument("--threads", required=True, help="STEP:N entries: threads that each step may use at once")
    parser.add_argument("--cores", type=int, default=0, help="cores to share out (default: every core it may use)")
    parser.add_argument("--logs", required=True, help="folder of the step logs")
    parser.add_argument("--old", action="append", default=[],
                        help="file made before the run, which no step may remake (make -o)")
    parser.add_argument("--tail", type=int, default=30, help="lines of a failed step's log to print")
    args = parser.parse_args()

    steps, threads, needs = read_plan(args)
    os.makedirs(args.logs, exist_ok=True)
    make = os.environ.get("MAKE", "make")
    old = [word for path in args.old for word in ("-o", path)]

    # Cores to share out
    # Each step runs on cores of its own, because a tool that sizes its thread pool by the cores that it sees (the
    # simulator's compile threads) would otherwise take more than its step's share.
    allowed = sorted(os.sched_getaffinity(0))
    free = allowed[:args.cores] if args.cores > 0 else allowed
    cores = len(free)

    start = time.time()
    waiting = list(steps)
    running = {}
    results = {}

    def say(text):
        print(f"ci: [{minutes(time.time() - start)}] {text}", flush=True)

    # End the running steps when the run is stopped
    def stop(number, frame):
        say(f"stopped by signal {number}, ending {len(running)} running steps")
        for pid in running:
            try:
                os.killpg(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    say(f"{len(steps)} steps on {cores} cores, logs in {args.logs}")
    while waiting or running:
        # Skip the steps behind a failed one
        for step in list(waiting):
            failed = [other for other in needs[step] if other in results and results[other][0] != "passed"]
            if failed:
                waiting.remove(step)
                results[step] = ("skipped", 0.0, 0.0)
                say(f"skip {step}: it needs {', '.join(failed)}, which did not pass")

        # Start every ready step that fits, in the order of the list
        for step in list(waiting):
            if any(results.get(other, ("",))[0] != "passed" for other in needs[step]):
                continue
            if threads[step] > len(free) and running:
                continue
            given, free = free[:threads[step]], free[threads[step]:]
            log_path = os.path.join(args.logs, f"{step}.log")
            command = [make, "--no-print-directory", *old, step, f"CI_JOBS={threads[step]}"]
            with open(log_path, "w") as log:
                log.write(" ".join(command) + "\n")
                log.flush()
                process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log,
                                           stderr=subprocess.STDOUT, start_new_session=True,
                                           preexec_fn=lambda: os.sched_setaffinity(0, given))
            running[process.pid] = (step, time.time(), process, given)
            waiting.remove(step)
            plural = "s" if len(given) > 1 else ""
            say(f"start {step} on {len(given)} core{plural} ({','.join(map(str, given))}), "
                f"{cores - len(free)} of {cores} in use")

        if not running:
            continue

        # Wait for any step to end
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        step, started, process, given = running.pop(pid)
        free = sorted(free + given)
        process.returncode = os.waitstatus_to_exitcode(status)
        wall = time.time() - started
        cpu = usage.ru_utime + usage.ru_stime
        outcome = "passed" if process.returncode == 0 else "failed"
        results[step] = (outcome, wall, cpu)
        average = cpu / wall if wall > 0 else 0.0
        note = "" if outcome == "passed" else f", exit {process.returncode}, see {args.logs}/{step}.log"
        say(f"{'end' if outcome == 'passed' else 'FAIL'} {step} in {minutes(wall)}, "
            f"{average:.1f} cores busy on average{note}")

    # Summary and the logs of failed steps
    total = time.time() - start
    with open(os.path.join(args.logs, "summary.txt"), "w") as summary:
        summary.write("step outcome wall_s cpu_s threads\n")
        for step in steps:
            outcome, wall, cpu = results[step]
            summary.write(f"{step} {outcome} {wall:.0f} {cpu:.0f} {threads[step]}\n")
    failed = [step for step in steps if results[step][0] == "failed"]
    skipped = [step for step in steps if results[step][0] == "skipped"]
    for step in failed:
        print(f"ci: ---- last {args.tail} lines of {args.logs}/{step}.log", flush=True)
        sys.stdout.writelines(tail(os.path.join(args.logs, f"{step}.log"), args.tail))
    if failed:
        print(f"ci: failed steps: {' '.join(failed)}")
    if skipped:
        print(f"ci: steps not run: {' '.join(skipped)}")
    passed = len(steps) - len(failed) - len(skipped)
    print(f"ci: the run took {minutes(total)}")
    print(f"ci: {passed} passed, {len(failed)} failed, {len(skipped)} skipped")
    return 1 if failed or skipped else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Proofs of the mutant survivors

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = ROOT / 'rtl'

# Each proof names its script, the patch that makes its mutant and the outcome that it must reach. A negative case
# uses a mutant that does change the result, so its proof must find a difference.
PROOFS = {
    'plane_eval_count_bit1_low': {
        'script': 'plane_eval_count.ys', 'patch': 'plane_eval_count_bit1_low.patch', 'expect': 'equal',
        'files': ['bary_plane_eval.sv'], 'limit': 1800},
    'plane_eval_count_bit0_high': {
        'script': 'plane_eval_count.ys', 'patch': 'plane_eval_count_bit0_high.patch', 'expect': 'differ',
        'files': ['bary_plane_eval.sv'], 'limit': 1800},
    'launcher_dest': {
        'script': 'launcher_dest.sby', 'patch': 'launcher_dest.patch', 'expect': 'equal', 'limit': 1800},
    'packet_hop_dest': {
        'script': 'packet_hop_dest.sby', 'patch': None, 'expect': 'equal', 'limit': 600},
}

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def make_mutant(patch, work):
    # Apply the patch to a copy of the frozen file and give the module a name of its own
    header = (HERE / patch).read_text()
    source = re.search(r'^--- rtl/(\S+)', header, re.MULTILINE).group(1)
    module = Path(source).stem
    target = work / f'{module}_mutant.sv'
    subprocess.run(['patch', '-s', '-o', str(target), str(RTL / source), str(HERE / patch)], check=True)
    text = target.read_text()
    text, count = re.subn(rf'^module {module}\b', f'module {module}_mutant', text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError(f'{patch}: module {module} found {count} times')
    target.write_text(text)
    return target.name


def sby_files(script):
    # Read the [files] section of an SBY script
    files = []
    section = None
    for line in (HERE / script).read_text().splitlines():
        line = line.strip()
        if line.startswith('['):
            section = line
        elif section == '[files]' and line:
            files.append(line.split()[-1])
    return files


def prepare(name, spec, work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutant = make_mutant(spec['patch'], work) if spec['patch'] else None
    script = spec['script']
    files = spec.get('files', []) + (sby_files(script) if script.endswith('.sby') else [])
    for file in files:
        if file == mutant:
            continue
        source = RTL / file if (RTL / file).exists() else HERE / file
        if not source.exists():
            raise RuntimeError(f'{name}: no file {file}')
        shutil.copy(source, work / file)
    shutil.copy(HERE / script, work / script)
    return work / script


def run_logged(command, work, log, limit):
    # Run a tool with its output in a log, and give up at the time limit
    start = time.time()
    with open(log, 'w') as out:
        process = subprocess.Popen(command, cwd=work, stdout=out, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
    return code, time.time() - start


def verdict_yosys(code, log):
    text = log.read_text(errors='replace')
    if code is None:
        return 'undecided', 'time limit reached'
    if re.search(r'SAT temporal induction proof finished - model found for base case: FAIL!', text):
        step = re.findall(r'\[base case (\d+)\] Solving', text)
        return 'differ', f'counterexample of {step[-1] if step else "?"} steps'
    if code == 0 and re.search(r'Induction step proven: SUCCESS!', text):
        length = re.findall(r'induction step (\d+)\] Solving', text)
        return 'equal', f'induction length {length[-1] if length else "?"}'
    return 'undecided', f'no verdict in {log.name} (exit code {code})'


def verdict_sby(code, log, tasks):
    # A reach task asserts that its case of interest never happens, so its counterexample shows that the
    # assumptions still allow that case; every other task is a comparison
    text = log.read_text(errors='replace')
    if code is None:
        return 'undecided', 'time limit reached'
    outcome, details = None, []
    for task in tasks:
        done = re.search(rf'\[\w+_{task}\] DONE \((\w+), rc=\d+\)', text)
        status = done.group(1) if done else 'no verdict'
        failed = re.search(rf'\[\w+_{task}\] summary: +failed assertion .* step (\d+)', text)
        step = failed.group(1) if failed else '?'
        if task == 'reach':
            if status != 'FAIL':
                return 'undecided', f'reach task: {status}, so the assumptions exclude the case of interest'
            details.append(f'case of interest reached at step {step}')
        elif status == 'PASS':
            outcome = outcome or 'equal'
            details.insert(0, 'proved')
        elif status == 'FAIL':
            outcome = 'differ'
            details.insert(0, f'outputs differ at step {step}')
        else:
            return 'undecided', f'{task} task: {status}'
    return outcome or 'undecided', ', '.join(details)


def prove(name, spec, build):
    work = build / name
    script = prepare(name, spec, work)
    log = work / f'{name}.log'
    if script.suffix == '.ys':
        command = ['yosys', '-q', '-l', str(log), script.name]
        code, seconds = run_logged(command, work, work / 'yosys.out', spec['limit'])
        if not log.exists():
            log = work / 'yosys.out'
        outcome, detail = verdict_yosys(code, log)
    else:
        tasks = spec.get('tasks', ['prove', 'reach'])
        code, seconds = run_logged(['sby', '--sequential', '-f', script.name, *tasks], work, log, spec['limit'])
        outcome, detail = verdict_sby(code, log, tasks)
    return outcome, detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*', help='proofs to run (default: all)')
    parser.add_argument('--build', default=str(ROOT / 'build/formal'))
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    names = args.names or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        say(f'FAIL proof-survivors: unknown proof {" ".join(unknown)}')
        return 1
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    results = {}
    running = {}

    def worker(name):
        spec = PROOFS[name]
        say(f'{name}: started')
        try:
            results[name] = prove(name, spec, build)
        except Exception as error:
            results[name] = ('undecided', f'could not run: {error}', 0.0)
        running.pop(name, None)
        outcome, detail, seconds = results[name]
        expect = spec['expect']
        if outcome == expect and expect == 'differ':
            say(f'{name}: fails as it must, {detail}')
            say(f'PASS {name}: negative case, the check finds the bad input ({seconds:.0f} s)')
        elif outcome == expect:
            say(f'PASS {name}: {detail} ({seconds:.0f} s)')
        else:
            say(f'FAIL {name}: {outcome}, {detail} ({seconds:.0f} s), see {build / name}')

    # Run the proofs a few at a time, one thread each, and report the ones still running every minute
    queue = list(names)
    threads = []
    last_report = time.time()
    while queue or any(thread.is_alive() for thread in threads):
        threads = [thread for thread in threads if thread.is_alive()]
        while queue and len(threads) < args.jobs:
            name = queue.pop(0)
            running[name] = time.time()
            thread = threading.Thread(target=worker, args=(name,))
            thread.start()
            threads.append(thread)
        time.sleep(1)
        if time.time() - last_report >= 60 and running:
            last_report = time.time()
            say('still running: ' + ', '.join(f'{name} ({(time.time() - begin) / 60:.0f} min)'
                                              for name, begin in list(running.items())))

    passed = [name for name in names if results[name][0] == PROOFS[name]['expect']]
    failed = [name for name in names if name not in passed]
    say(f'{len(passed)} passed, {len(failed)} failed')
    if failed:
        say(f'FAIL proof-survivors: {" ".join(failed)}')
        return 1
    say('PASS proof-survivors: every proof holds and each negative case fails')
    return 0


if __name__ == '__main__':
    sys.exit(main())

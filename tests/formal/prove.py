#!/usr/bin/env python3
# Proofs of the mutant survivors

import argparse
import json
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
    'sample_table_read': {
        'script': 'sample_table_read.sby', 'patch': 'sample_table_read.patch', 'expect': 'equal', 'limit': 3600},
    'sample_table_read_scan': {
        'script': 'sample_table_read.sby', 'patch': 'sample_table_read.patch', 'expect': 'differ', 'limit': 3600,
        'tasks': ['scan']},
    'packet_hop_count': {
        'script': 'packet_hop_count.sby', 'patch': 'packet_hop_count.patch', 'expect': 'equal', 'limit': 1800},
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
    'point_walker_cursor': {
        'script': 'point_walker_cursor.sby', 'patch': 'point_walker_cursor.patch', 'expect': 'equal', 'limit': 1800},
    'hop_beat_gap': {
        'testbench': 'hop_beat_check_tb.sv', 'expect': 'differ', 'limit': 600},
    'hop_beat_order': {
        'testbench': 'bary_top_tb', 'expect': 'pass', 'limit': 600},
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


def checker_runs(work, command, runs, limit):
    # Build a testbench with the hop beat checker, run it once per entry and collect the checker's reports
    with open(work / 'build.log', 'w') as out:
        code = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise RuntimeError(f'testbench build failed, see {work / "build.log"}')
    results = []
    for index, plusargs in enumerate(runs):
        log = work / f'run{index}.log'
        code, _ = run_logged([str(work / 'obj/bench'), *plusargs], ROOT, log, limit)
        lines = [line.strip() for line in log.read_text(errors='replace').splitlines() if not line.startswith('- ')]
        reports = [line for line in lines if 'hop beat check:' in line]
        passed = code == 0 and bool(lines) and lines[-1] == 'BENCH PASS'
        passed = passed and not any('BENCH FAIL' in line for line in lines)
        results.append((' '.join(plusargs), passed, reports))
    return results


def bench(name, spec, build):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    verilator = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint',
                 '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-j', '4',
                 '--Mdir', str(work / 'obj'), '--prefix', 'Vbench', '-o', 'bench',
                 '--x-initial', 'unique', '--x-assign', 'unique']
    checker = str(HERE / 'hop_beat_check.sv')

    # Gap case: one hop and a packet with a missing cycle, which the checker must report
    if spec['testbench'] != 'bary_top_tb':
        command = verilator + ['--top-module', Path(spec['testbench']).stem, 'rtl/bary_pkg.sv',
                               'rtl/bary_packet_hop.sv', checker, str(HERE / spec['testbench'])]
        (_, _, reports), = checker_runs(work, command, [[]], spec['limit'])
        if reports:
            return 'differ', f'checker reports: {reports[0]}', time.time() - start
        return 'pass', 'the checker reported nothing', time.time() - start

    # Top testbench: every run of the sign-off bench, with the checker bound into all sixteen hops
    design = json.loads((ROOT / 'designs/bary_top.json').read_text())
    period = design['clocks'][0]['period_ns']
    command = verilator + ['--top-module', design['bench']['top'], '-Itb', str(HERE / 'clock_gate_cell.v'),
                           'tb/models/fakeram_256x64.sv', *design['files'], checker, *design['bench']['files']]
    runs = [['+verilator+seed+1', *plusargs.split(), f'+period_ns={period}']
            for plusargs in design['bench']['plusargs']]
    failed = []
    for plusargs, passed, reports in checker_runs(work, command, runs, spec['limit']):
        report = f', {reports[0]}' if reports else ''
        say(f'  {name}: {plusargs}: ' + ('BENCH PASS' if passed else 'failed') + report)
        if reports or not passed:
            failed.append(plusargs)
    if failed:
        return 'differ', f'{len(failed)} of {len(runs)} runs failed', time.time() - start
    return 'pass', f'{len(runs)} runs passed with no report from the checker', time.time() - start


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
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    results = {}
    running = {}

    def worker(name):
        spec = PROOFS[name]
        say(f'{name}: started')
        try:
            if 'testbench' in spec:
                results[name] = bench(name, spec, build)
            else:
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

    # Run the proofs a few at a time, one thread each, the testbenches last, and report the ones still running every
    # minute
    queue = [name for name in names if 'testbench' not in PROOFS[name]]
    queue += [name for name in names if 'testbench' in PROOFS[name]]
    threads = []
    last_report = time.time()
    while queue or any(thread.is_alive() for thread in threads):
        threads = [thread for thread in threads if thread.is_alive()]
        while queue and len(threads) < args.jobs:
            # Start a testbench only on its own, since its build takes four threads
            if 'testbench' in PROOFS[queue[0]] and threads:
                break
            name = queue.pop(0)
            running[name] = time.time()
            thread = threading.Thread(target=worker, args=(name,))
            thread.start()
            threads.append(thread)
            if 'testbench' in PROOFS[name]:
                break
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

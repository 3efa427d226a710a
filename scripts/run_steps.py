#!/usr/bin/env python3
"""Run the steps of a steps file side by side within a memory budget.

Usage: run_steps.py STEPS TABLE [--budget-gb GB] [--serial] [--record]

Each line of STEPS holds a step: name, measured peak memory in GB, the steps it
needs (they must pass), the steps it follows (they must have ended), its kind,
its log and its command (the rest of the line, run by bash). '-' stands for an
empty list. A step of kind 'signoff' passes only when its log ends in SIGNOFF
PASS. With --record, steps of kind 'signoff' run one at a time.

A step starts, in file order, once the steps before it allow and the measured
peaks of the running steps and its own fit the budget. A step whose peak alone
exceeds the budget runs when nothing else does. With --serial one step runs at
a time. Every step runs under memtime.py, which appends its time and measured
peak to TABLE.
"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


class Step:
    def __init__(self, fields, command):
        self.name = fields[0]
        self.peak = float(fields[1])
        self.needs = [] if fields[2] == '-' else fields[2].split(',')
        self.after = [] if fields[3] == '-' else fields[3].split(',')
        self.kind = fields[4]
        self.log = fields[5]
        self.command = command
        self.process = None
        self.start = None
        self.result = None


def read_steps(path):
    steps = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 6)
            if len(fields) < 7:
                sys.exit(f'run_steps: {path}:{number}: expected 7 fields, found {len(fields)}')
            steps.append(Step(fields[:6], fields[6]))
    names = [step.name for step in steps]
    for step in steps:
        for other in step.needs + step.after:
            if other not in names[:names.index(step.name)]:
                sys.exit(f'run_steps: {step.name} waits for {other}, which is not an earlier step')
    return steps


def default_budget():
    with open('/proc/meminfo') as meminfo:
        for line in meminfo:
            if line.startswith('MemTotal:'):
                total = int(line.split()[1]) / 1024.0 ** 2
    return round(total * 0.8, 1)


def last_lines(log):
    """Return the last line of a step's own output and the memory line, or None."""
    try:
        with open(log, errors='replace') as text:
            lines = [line.strip() for line in text if line.strip()]
    except OSError:
        return None, None
    own = [line for line in lines if not line.startswith('memtime: ')]
    memory = [line for line in lines if line.startswith('memtime: ')]
    return (own[-1] if own else None), (memory[-1] if memory else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('steps')
    parser.add_argument('table')
    parser.add_argument('--budget-gb', type=float, default=None)
    parser.add_argument('--serial', action='store_true')
    parser.add_argument('--record', action='store_true')
    options = parser.parse_args()

    steps = read_steps(options.steps)
    by_name = {step.name: step for step in steps}
    budget = options.budget_gb or default_budget()
    print(f'run_steps: {len(steps)} steps, memory budget {budget} GB'
          f'{", one at a time" if options.serial else ""}'
          f'{", sign-offs one at a time to record" if options.record else ""}', flush=True)
    begin = time.monotonic()

    # Start and collect steps until every step has a result
    while any(step.result is None for step in steps):
        running = [step for step in steps if step.process]
        for step in running:
            code = step.process.poll()
            if code is None:
                continue
            seconds = time.monotonic() - step.start
            step.process = None
            last, memory = last_lines(step.log)
            if code != 0:
                step.result = 'FAILED'
            elif step.kind == 'signoff' and not (last or '').startswith('SIGNOFF PASS'):
                step.result = 'FAILED'
            else:
                step.result = 'passed'
            detail = f'exit {code}'
            if step.kind == 'signoff':
                detail += f', last line: {last or "none"}'
            print(f'run_steps: {step.name} {step.result} in {seconds:.0f} s ({detail}), log {step.log}',
                  flush=True)
            if step.result != 'passed':
                print(f'run_steps: {step.name} ran: {step.command}', flush=True)
            print(f'run_steps: {memory or "memtime: no memory line in the log"}', flush=True)

        for step in steps:
            if step.result is not None or step.process:
                continue
            if any(by_name[other].result not in (None, 'passed') for other in step.needs):
                step.result = 'not run'
                print(f'run_steps: {step.name} not run, because a step it needs did not pass', flush=True)
        running = [step for step in steps if step.process]
        for step in steps:
            if step.result is not None or step.process:
                continue
            waits = step.needs + step.after
            if any(by_name[other].result is None for other in waits):
                continue
            load = sum(other.peak for other in running)
            if running and (options.serial or load + step.peak > budget):
                continue
            if options.record and step.kind == 'signoff' and any(other.kind == 'signoff' for other in running):
                continue
            os.makedirs(os.path.dirname(step.log) or '.', exist_ok=True)
            with open(step.log, 'w') as log:
                step.process = subprocess.Popen(
                    [sys.executable, os.path.join(HERE, 'memtime.py'), step.name, options.table, '--',
                     'bash', '-c', step.command], stdout=log, stderr=subprocess.STDOUT)
            step.start = time.monotonic()
            running.append(step)
            print(f'run_steps: {step.name} started with {load + step.peak:.1f} GB of {budget} GB planned, '
                  f'log {step.log}', flush=True)
        time.sleep(2)

    failed = [step.name for step in steps if step.result != 'passed']
    print(f'run_steps: {len(steps) - len(failed)} of {len(steps)} steps passed in '
          f'{time.monotonic() - begin:.0f} s' + (f', not passed: {" ".join(failed)}' if failed else ''),
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Run a command and measure its wall time and peak memory.

Usage: memtime.py NAME TABLE -- COMMAND [ARG...]

The command runs as a child. Once a second the script sums the proportional set
size (PSS) of every process in the child's process tree, so that processes that
run side by side add up and shared pages are counted once. At the end it prints
one line and appends a row to the CSV file TABLE with

    name, exit status, wall seconds, peak tree PSS in GB, largest single process
    RSS in GB (the maximum resident set that /usr/bin/time -v reports), the
    machine's peak memory in use during the command in GB, and the machine's
    total memory in GB.

The exit status is the command's. Sampling once a second can miss a peak that
lasts less than a second; the largest single process figure comes from the
kernel and misses nothing.
"""

import os
import resource
import subprocess
import sys
import time

GB = 1024.0 ** 3


def children_map():
    """Map each process id to the ids of its children."""
    kids = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as stat:
                text = stat.read()
        except OSError:
            continue
        # The command name is in parentheses and may hold spaces
        fields = text[text.rfind(')') + 2:].split()
        kids.setdefault(int(fields[1]), []).append(int(entry))
    return kids


def tree_pss(root):
    """Sum the PSS of root and its descendants, in bytes."""
    kids = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(kids.get(pid, []))
        try:
            with open(f'/proc/{pid}/smaps_rollup') as rollup:
                for line in rollup:
                    if line.startswith('Pss:'):
                        total += int(line.split()[1]) * 1024
                        break
        except OSError:
            continue
    return total


def machine_memory():
    """Return the machine's total memory and memory in use, in bytes."""
    info = {}
    with open('/proc/meminfo') as meminfo:
        for line in meminfo:
            key, value = line.split(':', 1)
            info[key] = int(value.split()[0]) * 1024
    return info['MemTotal'], info['MemTotal'] - info['MemAvailable']


def main(argv):
    if len(argv) < 4 or argv[2] != '--':
        sys.exit('usage: memtime.py NAME TABLE -- COMMAND [ARG...]')
    name, table, command = argv[0], argv[1], argv[3:]
    start = time.monotonic()
    child = subprocess.Popen(command)
    peak_tree = 0
    peak_machine = 0
    total = machine_memory()[0]
    while child.poll() is None:
        peak_tree = max(peak_tree, tree_pss(child.pid))
        peak_machine = max(peak_machine, machine_memory()[1])
        time.sleep(1.0)
    wall = time.monotonic() - start
    # ru_maxrss is in kB on Linux and covers every waited-for descendant
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
    status = child.returncode
    row = (f'{name},{status},{wall:.0f},{peak_tree / GB:.2f},{largest / GB:.2f},'
           f'{peak_machine / GB:.2f},{total / GB:.1f}')
    print(f'memtime: {name} exit {status}, {wall:.0f} s, peak tree PSS {peak_tree / GB:.2f} GB, '
          f'largest process {largest / GB:.2f} GB, machine in use at most {peak_machine / GB:.2f} '
          f'of {total / GB:.1f} GB', flush=True)
    new = not os.path.exists(table)
    with open(table, 'a') as out:
        if new:
            out.write('name,exit,wall_s,peak_tree_pss_gb,largest_process_rss_gb,machine_peak_used_gb,'
                      'machine_total_gb\n')
        out.write(row + '\n')
    # A command killed by a signal gives a negative return code
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == '__main__':
    main(sys.argv[1:])

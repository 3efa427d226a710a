#!/usr/bin/env python3
"""Hold change tables"""

import argparse
import re
import sys
from pathlib import Path


def read_plan(path):
    plan = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f'hold_change_table: bad plan line: {line}')
        plan.append(fields)
    return plan


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start, end = text.index('\nCOMPONENTS'), text.index('END COMPONENTS')
    places = {}
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)',
                             text[start:end]):
        name = match.group(1).replace('\\', '')
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    start, end = text.index('\nNETS'), text.index('END NETS')
    nets = {}
    lengths = {}
    for block in text[start:end].split(';'):
        match = re.match(r'\s*- (\S+)', block)
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        head = block.split('+')[0]
        pins = re.findall(r'\( (\S+) (\S+) \)', head)
        nets[name] = [(inst.replace('\\', ''), pin) for inst, pin in pins]
        # sum the wire segments, each a run of points where * repeats a coordinate
        length = 0
        for segment in re.split(r'\b(?:ROUTED|NEW)\b', block)[1:]:
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', segment)
            last = None
            for x, y in points:
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = length / units
    return places, nets, lengths


def read_slack(timing_dir, corner, kind):
    """Worst slack of each endpoint from a sign-off timing folder"""
    worst = {}
    path = Path(timing_dir) / 'func' / corner / 'sta.tsv'
    if not path.exists():
        sys.exit(f'hold_change_table: no timing report {path}')
    for line in path.read_text().splitlines():
        fields = line.split('\t')
        if len(fields) >= 7 and fields[0] == 'slack' and fields[2] == kind:
            endpoint, slack = fields[5], float(fields[4])
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('plan')
    parser.add_argument('final_def')
    parser.add_argument('--timing', help='sign-off timing folder of the change')
    args = parser.parse_args()

    plan = read_plan(args.plan)
    places, nets, lengths = read_def(args.final_def)
    outputs = {'X', 'Y', 'Q', 'L_LO', 'L_HI'}

    # Cells of the change and the nets they join
    print('Cell, pin, net, loads and distance (um, to the nearest other pin of the net)\n')
    print(f'{"instance":36} {"master":16} {"x":>8} {"y":>8}  {"pin":8} {"net":38} {"loads":>5} {"distance":>8}')
    for inst, pin, net, _ in plan:
        if inst not in places:
            sys.exit(f'hold_change_table: {inst} is not in {args.final_def}')
        if net not in nets:
            sys.exit(f'hold_change_table: {net} is not in {args.final_def}')
        master, x, y = places[inst]
        members = nets[net]
        loads = sum(1 for other, other_pin in members if other_pin not in outputs)
        others = [places[other] for other, _ in members if other != inst and other in places]
        distance = min((abs(ox - x) + abs(oy - y) for _, ox, oy in others), default=0.0)
        print(f'{inst:36} {master:16} {x:8.1f} {y:8.1f}  {pin:8} {net:38} {loads:5d} {distance:8.0f}')

    # Routed length of each net that the change created or rewired
    print('\nRouted length of each touched net (um)\n')
    for net in sorted({net for _, _, net, _ in plan}):
        print(f'{net:40} {lengths[net]:8.0f}')

    # Clock and reset of each flop
    print('\nFlops, clock leaf and reset\n')
    flops = sorted({inst for inst, pin, _, _ in plan if pin == 'CLK'})
    for flop in flops:
        clock = next(net for inst, pin, net, _ in plan if inst == flop and pin == 'CLK')
        reset = next(net for inst, pin, net, _ in plan if inst == flop and pin == 'RESET_B')
        print(f'{flop:36} CLK {clock:40} RESET_B {reset}')

    # Slack at each endpoint that the change drives
    if args.timing:
        setup = read_slack(args.timing, 'slow_1p08V_125C', 'setup')
        hold = read_slack(args.timing, 'fast_1p32V_m40C', 'hold')
        print('\nWorst slack at each endpoint of the change (ns): setup at slow, hold at fast\n')
        endpoints = {f'{inst}/{pin}' for inst, pin, _, _ in plan if pin == 'D'}
        # follow a placed gate that the change rewired to the flop it feeds
        for inst, pin, _, _ in plan:
            if inst.startswith('spare_') or pin == 'D':
                continue
            for net, members in nets.items():
                if (inst, 'Y') in members or (inst, 'X') in members:
                    endpoints |= {f'{other}/{other_pin}' for other, other_pin in members
                                  if other_pin == 'D'}
        for endpoint in sorted(endpoints):
            if endpoint not in setup or endpoint not in hold:
                sys.exit(f'hold_change_table: no slack for {endpoint}')
            print(f'{endpoint:48} setup {setup[endpoint]:7.3f}  hold {hold[endpoint]:7.3f}')

if __name__ == '__main__':
    main()

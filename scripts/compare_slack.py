"""Routed slack against sign-off"""

import argparse
import sys

SIGNOFF_SIDE = {"setup": "max", "hold": "min"}


def fail(text):
    print(f"compare_slack: FAIL {text}", flush=True)
    sys.exit(1)


def worst_by_endpoint(rows):
    ends = {}
    for slack, endpoint, start in rows:
        if endpoint not in ends or slack < ends[endpoint][0]:
            ends[endpoint] = (slack, start)
    return ends


def read_flow(path, check):
    # Read the flow's file: check, slack in ns, endpoint, startpoint
    rows = []
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in SIGNOFF_SIDE:
                fail(f"{path}:{number}: unparsed line")
            if fields[0] == check:
                rows.append((float(fields[1]), fields[2], fields[3]))
    return worst_by_endpoint(rows)


def read_signoff(path, check):
    # Read the slack lines of sign-off's timing facts
    rows = []
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != SIGNOFF_SIDE[check]:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            rows.append((float(fields[4]), fields[5], fields[6]))
    return worst_by_endpoint(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="slack file of the routed stage")
    parser.add_argument("signoff", help="sta.tsv of sign-off's mode and corner")
    parser.add_argument("--check", choices=sorted(SIGNOFF_SIDE), default="hold")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow, arguments.check)
    signoff = read_signoff(arguments.signoff, arguments.check)
    if not flow or not signoff:
        fail(f"no {arguments.check} endpoint in {arguments.flow if not flow else arguments.signoff}")

    # Print the worst endpoints of sign-off beside the flow's figures
    print(f"| {arguments.check} endpoint | flow (ns) | sign-off (ns) | difference (ns) |")
    print("|---|---|---|---|")
    for endpoint, (slack, _) in sorted(signoff.items(), key=lambda item: item[1][0])[:arguments.count]:
        mine = flow.get(endpoint)
        if mine is None:
            print(f"| {endpoint} | missing | {slack:+.4f} | |")
        else:
            print(f"| {endpoint} | {mine[0]:+.4f} | {slack:+.4f} | {mine[0] - slack:+.4f} |")

    # Count the endpoints that differ
    common = [name for name in signoff if name in flow]
    apart = [name for name in common if abs(flow[name][0] - signoff[name][0]) > arguments.tolerance]
    flow_wns = min(value[0] for value in flow.values())
    signoff_wns = min(value[0] for value in signoff.values())
    print(f"compare_slack: {arguments.check} WNS flow {flow_wns:+.4f} ns, sign-off {signoff_wns:+.4f} ns; "
          f"{len(common)} endpoints on both sides, {len(flow) - len(common)} only in the flow, "
          f"{len(signoff) - len(common)} only in sign-off, {len(apart)} apart by more than "
          f"{arguments.tolerance * 1000:.0f} ps", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Gap between the flow's hold reading and sign-off's, endpoint by endpoint.

The flow's reading comes from scripts/hold_gap.tcl (its last repair's session on sign-off's extraction); sign-off's
from the sta.tsv files of a whole sign-off run at the fast corner, functional and shift modes, taking for each
endpoint the lesser slack of the two modes, as the flow's session, which times shift paths beside the functional
ones, does. The gap is how far the flow reads an endpoint's hold above sign-off, over the endpoints that either
side reads under the window.
"""

import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"hold_gap: FAIL, {message}")


def read_flow(path):
    slacks = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "startpoint", "slack_ps"]:
                fail(f"{path} has no header line")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path} line {number} has {len(fields)} fields")
                slacks[fields[0]] = float(fields[2])
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return slacks


# Hold slack of each register endpoint in sign-off's sta.tsv, in ps
def read_signoff(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                    slacks[fields[5]] = float(fields[4]) * 1000.0
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="endpoint slacks written by scripts/hold_gap.tcl")
    parser.add_argument("--signoff", required=True, nargs="+", help="sign-off's sta.tsv of each mode at the fast corner")
    parser.add_argument("--window", type=float, default=20.0, help="endpoints read under this slack in ps by either side")
    options = parser.parse_args()

    flow = read_flow(options.flow)
    signoff = {}
    for path in options.signoff:
        for endpoint, slack in read_signoff(path).items():
            signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
    compared = []
    missing = []
    for endpoint in sorted(set(flow) | {name for name, slack in signoff.items() if slack < options.window}):
        if endpoint not in signoff:
            missing.append(endpoint)
            continue
        if endpoint not in flow:
            # Under the window at sign-off only: the flow read it over the file's limit
            continue
        if min(flow[endpoint], signoff[endpoint]) < options.window:
            compared.append((flow[endpoint] - signoff[endpoint], endpoint, flow[endpoint], signoff[endpoint]))
    late = [name for name, slack in signoff.items() if slack < options.window and name not in flow]
    if not compared:
        fail("no endpoint under the window on both sides")
    differences = [entry[0] for entry in compared]
    compared.sort(reverse=True)
    print(f"hold_gap: {len(compared)} endpoints under {options.window:g} ps on either side, compared")
    print(f"hold_gap: flow minus sign-off, ps: max {max(differences):+.2f}, min {min(differences):+.2f}, "
          f"median {statistics.median(differences):+.2f}, mean {statistics.mean(differences):+.2f}")
    print(f"hold_gap: worst flow {min(flow.values()):.2f} ps, worst sign-off {min(signoff.values()):.2f} ps")
    for difference, endpoint, flow_slack, signoff_slack in compared[:5]:
        print(f"    {difference:+.2f}  {endpoint}: flow {flow_slack:.2f}, sign-off {signoff_slack:.2f}")
    if late:
        fail(f"{len(late)} endpoints under {options.window:g} ps at sign-off are missing from the flow's file, "
             f"{late[0]} first: write it with a higher limit")
    if missing:
        print(f"hold_gap: {len(missing)} endpoints of the flow's file have no hold slack at sign-off, {missing[0]} first")
    gap = max(0.0, max(differences))
    print(f"hold_gap: gap {gap:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

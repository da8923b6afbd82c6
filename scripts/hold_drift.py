#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_drift.py  flow against sign-off hold slack, by end
# ----------------------------------------------------------------------
"""Compare two lists of hold slacks (slack_ps endpoint) by end."""

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_drift: FAIL, {path} line {number} is not 'slack endpoint'")
            slacks[fields[1]] = float(fields[0])
    if not slacks:
        sys.exit(f"hold_drift: FAIL, {path} holds no end")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--near", type=float, default=10.0, help="ps over the bar at sign-off")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    near = [end for end, slack in signoff.items() if slack <= args.near]
    missing = [end for end in near if end not in flow]
    if missing:
        sys.exit(f"hold_drift: FAIL, {len(missing)} ends near the bar at sign-off are not in the flow's list, "
                 f"such as {missing[0]}")
    drift = sorted(((flow[end] - signoff[end], end) for end in near), reverse=True)
    values = [value for value, _ in drift]
    print(f"ends within {args.near} ps at sign-off: {len(near)}")
    print(f"drift flow - sign-off, ps: median {statistics.median(values):+.2f}, "
          f"most {values[0]:+.2f}, least {values[-1]:+.2f}")
    for value, end in drift[:args.worst]:
        print(f"  {value:+6.2f}  flow {flow[end]:6.2f}  sign-off {signoff[end]:6.2f}  {end}")


if __name__ == "__main__":
    main()

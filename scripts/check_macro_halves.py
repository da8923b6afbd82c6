#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_macro_halves.py  setup of both halves of every macro
# ----------------------------------------------------------------------

import argparse
import re
import sys

LINE = re.compile(r"^macro halves\s+(\S+)\s+(\S+)\s+(\S+)$")


def fail(message):
    print(f"macro_halves: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="path report of the functional mode at SS")
    parser.add_argument("--floor", type=float, required=True, help="ps on each half")
    parser.add_argument("--macros", type=int, required=True, help="macros that the report must hold")
    parser.add_argument("--sum", action="append", default=[], metavar="MACRO=PS",
                        help="least sum of both halves of one macro")
    args = parser.parse_args()

    try:
        text = open(args.paths).read()
    except OSError as error:
        fail(f"no path report: {error}")
    halves = {}
    for line in text.splitlines():
        if not line.startswith("macro halves"):
            continue
        match = LINE.match(line.strip())
        if not match:
            fail(f"cannot read the line '{line.strip()}'")
        write, read, macro = match.groups()
        if write == "-" or read == "-":
            fail(f"{macro} has no timed {'write' if write == '-' else 'read'} half")
        halves[macro] = (float(write), float(read))
    if len(halves) != args.macros:
        fail(f"{len(halves)} macros in the report, expected {args.macros}")

    misses = []
    for macro, (write, read) in sorted(halves.items()):
        for half, slack in (("write", write), ("read", read)):
            if slack < args.floor:
                misses.append(f"{macro} {half} {slack:.1f} ps")
    sums = []
    for item in args.sum:
        macro, _, least = item.partition("=")
        if macro not in halves:
            fail(f"no macro {macro} in the report")
        total = sum(halves[macro])
        sums.append(f"{macro} {total:.1f} ps")
        if total < float(least):
            misses.append(f"{macro} sum {total:.1f} ps under {least} ps")

    worst = min(halves.items(), key=lambda item: min(item[1]))
    figure = (f"worst half {min(worst[1]):.1f} ps at {worst[0]} (floor {args.floor:.0f} ps)"
              + (f", sums {', '.join(sums)}" if sums else ""))
    if misses:
        fail(f"{len(misses)} misses: {'; '.join(misses)}; {figure}")
    print(f"macro_halves: pass, {figure}")


if __name__ == "__main__":
    main()

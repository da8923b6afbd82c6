#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py  SLVT share of the standard cells in a netlist
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="chroma_sampler")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--goal-pct", type=float, default=None,
                        help="the share must stay strictly below this")
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    body = re.search(rf"\bmodule\s+{re.escape(args.top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} has no module {args.top}")

    # The header runs to the first semicolon; every later statement is
    # a declaration or one instance.
    statements = body.group(1).split(";")[1:]
    counts = collections.Counter()
    physical = 0
    macros = 0
    for statement in statements:
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        master = words[0]
        if master in args.macro:
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            fail(f"cannot tell the threshold voltage of {master} in {path}")
        counts[flavour.group(1)] += 1

    cells = sum(counts.values())
    if not cells:
        fail(f"{path} holds no standard cell")
    share = 100.0 * counts["SL"] / cells
    passed = share <= args.limit_pct and (args.goal_pct is None or share < args.goal_pct)
    verdict = "pass" if passed else "FAIL"
    goal = f", goal below {args.goal_pct} %" if args.goal_pct is not None else ""
    line = (f"slvt: {verdict}, {share:.2f} % SLVT of {cells} standard cells (limit {args.limit_pct:.0f} %{goal}); "
            f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, "
            f"{macros} macros and {physical} tap, fill and decap cells not counted")
    print(line)
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()

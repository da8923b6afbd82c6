#!/usr/bin/env python3
# ----------------------------------------------------------------------
# net_changes.py  wires that an ECO changed, by net
# ----------------------------------------------------------------------
"""List the signal nets whose wires differ between a start and an ECO DEF.

A net that the ECO's edits touched is expected to change. A net that they
did not touch and that changed anyway was moved by the router; its cause
is the touched net whose new wires come nearest its changed wires.
"""

import argparse
import re
import sys


def read_nets(path):
    """Net name -> (pins, set of wire segments, boxes of the segments)."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"net_changes: {path} has no NETS section")
    for statement in text[start:end].split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement[2:].split(" ", 1)[0].replace("\\", "")
        head, _, routed = statement.partition(" + ROUTED ")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
        segments = set()
        if routed:
            routed = routed.split(" + ")[0]
            for segment in routed.split(" NEW "):
                segments.add(segment.strip())
        nets[name] = (pins, segments)
    return nets


def segment_box(segment):
    """Bounding box of the points of one segment, in database units."""
    xs, ys = [], []
    last_x = last_y = 0
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
        last_x = last_x if x == "*" else int(x)
        last_y = last_y if y == "*" else int(y)
        xs.append(last_x)
        ys.append(last_y)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def box_gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return dx + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--edits", required=True, help="the ECO's edit report, with 'touched NET' lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    touched = set()
    with open(arguments.edits) as handle:
        for line in handle:
            if line.startswith("touched "):
                touched.add(line.split()[1])
    if not touched:
        sys.exit(f"net_changes: {arguments.edits} lists no touched net")

    before = read_nets(arguments.start)
    after = read_nets(arguments.eco)

    rows = []
    new_boxes = {}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            status = "new"
        elif name not in after:
            status = "removed"
        elif before[name] == after[name]:
            continue
        else:
            status = "touched" if name in touched else "moved"
        old_segments = before[name][1] if name in before else set()
        new_segments = after[name][1] if name in after else set()
        kept = len(old_segments & new_segments)
        lost = len(old_segments - new_segments)
        added = len(new_segments - old_segments)
        if status in ("new", "touched"):
            boxes = [segment_box(s) for s in new_segments - old_segments]
            new_boxes[name] = [box for box in boxes if box]
        rows.append([name, status, kept, lost, added, ""])
        if status == "moved" and name in touched:
            sys.exit(f"net_changes: {name} is both touched and moved")
        if status == "touched" and before[name][0] == after[name][0] and name not in touched:
            sys.exit(f"net_changes: {name} changed without a change of pins")

    untouched_changed = [row for row in rows if row[1] == "moved"]
    for row in untouched_changed:
        name = row[0]
        changed = (before[name][1] ^ after[name][1])
        boxes = [box for box in (segment_box(s) for s in changed) if box]
        best = None
        for other, other_boxes in new_boxes.items():
            for box in boxes:
                for other_box in other_boxes:
                    gap = box_gap(box, other_box)
                    if best is None or gap < best[0]:
                        best = (gap, other)
        if best is None:
            row[5] = "no new wire of a touched net to compare"
        else:
            row[5] = f"beside the new wires of {best[1]} ({best[0] / arguments.dbu:.2f} um)"

    counts = {status: sum(1 for row in rows if row[1] == status) for status in ("touched", "new", "removed", "moved")}
    with open(arguments.out, "w") as handle:
        handle.write("# Signal nets whose wires differ from the start layout. Written by scripts/net_changes.py.\n")
        handle.write(f"# {counts['touched']} touched, {counts['new']} new, {counts['removed']} removed, "
                     f"{counts['moved']} moved by the router without an edit\n")
        handle.write(f"{'net':<44} {'status':<8} {'kept':>5} {'lost':>5} {'added':>5}  cause\n")
        for name, status, kept, lost, added, cause in rows:
            handle.write(f"{name:<44} {status:<8} {kept:>5} {lost:>5} {added:>5}  {cause}\n")
    print(f"net_changes: {counts['touched']} touched, {counts['new']} new, {counts['removed']} removed, "
          f"{counts['moved']} moved by the router; see {arguments.out}")


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------
# check_gds.py  read back the block's GDS view
# ----------------------------------------------------------------------

import os
import sys
from collections import Counter

import pya

gds = globals().get("gds", "build/views/chroma_sampler.gds")
def_path = globals().get("defin", "build/layout/final.def")
top_name = globals().get("top", "chroma_sampler")
macro_masters = ("fakeram_256x64", "fakeram7_256x32")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Outline and cells of the layout --------------------------------------

if not os.path.isfile(def_path):
    fail(f"no {def_path}")
die = None
units = None
placed = Counter()
with open(def_path) as text:
    in_components = False
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) / units for word in words if word.lstrip("-").isdigit()]
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        elif in_components and words[0] == "-":
            placed[words[2]] += 1
if die is None or len(die) != 4 or not placed:
    fail(f"{def_path} gives no outline or no cells")

# GDS ------------------------------------------------------------------

if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"{gds} is missing or empty")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} could not be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds} has the top cells {tops}, not {top_name} alone")
top = layout.top_cell()

box = top.dbbox()
outline = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
if outline != [round(value, 3) for value in die]:
    fail(f"{top_name} in {gds} spans {outline} um, the layout's outline {die}")

# Every cell of the layout is placed as often as the DEF places it, and
# holds shapes, except the macros, which the kit gives no layout.
used = Counter()
for inst in top.each_inst():
    used[inst.cell.name] += inst.size()
for master, count in sorted(placed.items()):
    if used[master] != count:
        fail(f"{top_name} in {gds} places {master} {used[master]} times, the layout {count} times")
    cell = layout.cell(master)
    if master not in macro_masters and (cell.is_ghost_cell() or cell.is_empty()):
        fail(f"{master} in {gds} has no layout")

print(f"views: {os.path.basename(gds)} reads back, {top_name} {box.width():.2f} x {box.height():.2f} um, "
      f"{sum(placed.values())} instances of {len(placed)} cells as the layout places them")

# ----------------------------------------------------------------------
# check_gds.py  read back the block's GDS view
# ----------------------------------------------------------------------

import os
import sys

import pya

gds = globals().get("gds", "build/views/chroma_sampler.gds")
top_name = globals().get("top", "chroma_sampler")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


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

box = layout.top_cell().dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    fail(f"{top_name} in {gds} is empty")

print(f"views: {os.path.basename(gds)} reads back, {top_name} {box.width():.2f} x {box.height():.2f} um, "
      f"{layout.cells()} cells")

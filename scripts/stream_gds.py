# ----------------------------------------------------------------------
# stream_gds.py  GDS of a finished layout with the cells' own layouts
# ----------------------------------------------------------------------

import glob
import os
import sys

import pya

platform_dir = os.path.abspath(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
kit_dir = globals().get("kit", "build/kit")
vt_flavours = ("R", "L", "SL")
macro_masters = ("fakeram_256x64", "fakeram7_256x32")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Inputs ---------------------------------------------------------------

lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
gds_files = []
for vt in vt_flavours:
    lef_files.append(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    gds_files.append(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for master in macro_masters:
    found = glob.glob(os.path.join(kit_dir, f"{master}.lef")) + glob.glob(os.path.join(kit_dir, "*", f"{master}.lef"))
    if len(found) != 1:
        fail(f"expected one {master}.lef in {kit_dir}")
    lef_files.append(os.path.abspath(found[0]))
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"no {path}")

# DEF with the platform's layer map ------------------------------------

# The technology file names its LEFs relative to the DEF's folder, which
# loses the vias of a DEF read from elsewhere. The LEFs are given here
# by absolute paths instead.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The macros stay empty cells. The kit has no layout of them, and their
# LEF pins are 24 nm squares on M4, under the layer's minimum width, so
# drawing the LEF would put rule faults into the GDS.
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(defin, options)
top = layout.top_cell()

# Cell layouts ---------------------------------------------------------

cells = pya.Layout()
for path in gds_files:
    cells.read(path)
if abs(cells.dbu - layout.dbu) > 1e-9:
    fail(f"cell layouts have a grid of {cells.dbu} um, the DEF {layout.dbu} um")

# cells that the LEFs define, as against the vias that the DEF brings
lef_cells = set()
for path in lef_files:
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                lef_cells.add(words[1])

# Each standard cell takes the layout of its GDS
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name not in lef_cells or cell.name in macro_masters:
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[0]}")

layout.write(gds)
print(f"wrote {gds}: {replaced} cell layouts, macros {', '.join(macro_masters)} as empty cells")

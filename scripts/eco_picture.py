# ----------------------------------------------------------------------
# eco_picture.py  layout picture marking the cells an ECO added
# ----------------------------------------------------------------------

import glob
import os

import pya

platform_dir = os.path.abspath(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
kit_dir = globals().get("kit", "build/kit")

lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for master in ("fakeram_256x64", "fakeram7_256x32"):
    found = glob.glob(os.path.join(kit_dir, f"{master}.lef")) + glob.glob(os.path.join(kit_dir, "*", f"{master}.lef"))
    if len(found) != 1:
        raise SystemExit(f"FAIL: expected one {master}.lef in {kit_dir}")
    lef_files.append(os.path.abspath(found[0]))

sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Added cells, from the ECO's cell list
added = set()
section = ""
with open(cells) as text:
    for line in text:
        if line.startswith("#"):
            section = line
            continue
        if section.startswith("# cells added") and line.strip():
            added.add(line.split()[0])
if not added:
    raise SystemExit(f"FAIL: {cells} lists no added cells")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(defin, options)
top = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
frame = picture.create_cell("picture")
colours = {"macros": 0x5a5a5a, "cells": 0xb8cde8, "added": 0xd62728}
targets = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(colours)}

# Each added cell is drawn with a 2 um frame around it, since at the
# picture's scale a cell is about one pixel wide.
marker = round(2.0 / layout.dbu)
found = set()
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width_um, height_um = sizes[name]
    outline = pya.Box(0, 0, round(width_um / layout.dbu), round(height_um / layout.dbu)).transformed(inst.trans)
    instance_name = (inst.property("name") or "").replace("\\", "")
    if instance_name in added:
        found.add(instance_name)
        frame.shapes(targets["added"]).insert(outline.enlarged(marker, marker))
    else:
        frame.shapes(targets["macros" if name.startswith("fakeram") else "cells"]).insert(outline)
missing = added - found
if missing:
    raise SystemExit(f"FAIL: {len(missing)} added cells are not in {defin}, such as {sorted(missing)[0]}")

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
for name in colours:
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colours).index(name)}/0"
    props.fill_color = 0xff000000 | colours[name]
    props.frame_color = 0xffd0d0d0 if name == "macros" else 0xff000000 | colours[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_box(frame.bbox().to_dtype(picture.dbu))
view.save_image(png, int(width), int(int(width) / 2))
print(f"wrote {png}, {len(found)} added cells marked")

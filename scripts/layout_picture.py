# ----------------------------------------------------------------------
# layout_picture.py  small picture of a placed or routed layout
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

import pya


# The script runner takes a SystemExit with a message as a clean exit,
# so a miss is printed and ends with status 1.
def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


platform_dir = os.path.abspath(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
kit_dir = globals().get("kit", "build/kit")

lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for master in ("fakeram_256x64", "fakeram7_256x32"):
    found = glob.glob(os.path.join(kit_dir, f"{master}.lef")) + glob.glob(os.path.join(kit_dir, "*", f"{master}.lef"))
    if len(found) != 1:
        fail(f"expected one {master}.lef in {kit_dir}")
    lef_files.append(os.path.abspath(found[0]))

# outline of every master, from its LEF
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

# With a spare record given, the picture shows the spare cells and a
# frame around each cluster instead of the wires.
spares = globals().get("spares", "")
listed = {}
if spares:
    with open(spares) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name = line.split()[0]
            match = re.match(r"(spare_[a-z]\d+_\d+)_", name)
            if not match:
                fail(f"{spares} lists {name}, which names no cluster")
            listed[name] = match.group(1)
    if not listed:
        fail(f"{spares} lists no spare cells")

# With a spare use record given as used, a ring marks each spare that
# the ECO used.
used_record = globals().get("used", "")
uses = {}
if used_record:
    with open(used_record) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or not re.match(r"spare_[a-z]\d+_\d+_[a-z0-9]+_\d+$", words[0]):
                fail(f"{used_record} has a line that is no used spare: {line.strip()}")
            uses[words[0]] = words[1]
    if not uses:
        fail(f"{used_record} lists no used spare")

# LEF paths are absolute, since the reader counts them from the DEF's folder
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# supply straps apart from the signal wires, which alone are drawn
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(defin, options)
top = layout.top_cell()

# instance outlines and signal wires, copied into a flat picture
picture = pya.Layout()
picture.dbu = layout.dbu
frame = picture.create_cell("picture")
if listed:
    wire_layers = ()
    colours = {"macros": 0x5a5a5a, "cells": 0xb8cde8, "spares": 0xd62728, "clusters": 0xd62728}
else:
    wire_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
    colours = {"macros": 0x5a5a5a, "cells": 0x7fa7d9, "M2": 0x3a9e5f, "M3": 0xc9a227, "M4": 0x9b59b6,
               "M5": 0xe67e22, "M6": 0x2e86c1, "M7": 0xc0392b}
if uses:
    colours["used"] = 0x39ff14
targets = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(colours)}
clusters = {}
found = set()
used_boxes = {}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width_um, height_um = sizes[name]
    outline = pya.Box(0, 0, round(width_um / layout.dbu), round(height_um / layout.dbu)).transformed(inst.trans)
    instance_name = (inst.property("name") or "").replace("\\", "")
    if instance_name in uses:
        used_boxes[instance_name] = outline
    if instance_name in listed:
        found.add(instance_name)
        cluster = listed[instance_name]
        clusters[cluster] = clusters.get(cluster, pya.Box()) + outline
        frame.shapes(targets["spares"]).insert(outline)
    else:
        frame.shapes(targets["macros" if name.startswith("fakeram") else "cells"]).insert(outline)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in wire_layers:
        frame.shapes(targets[info.name]).insert(top.shapes(index))

missing = set(listed) - found
if missing:
    fail(f"{len(missing)} spares are not in {defin}, such as {sorted(missing)[0]}")
# A cluster spans a few um, about three pixels at this scale, so each
# gets an open frame 2 um outside its cells.
margin = round(2.0 / layout.dbu)
line = round(0.6 / layout.dbu)
for box in clusters.values():
    outer = pya.Region(box.enlarged(margin + line, margin + line))
    frame.shapes(targets["clusters"]).insert(outer - pya.Region(box.enlarged(margin, margin)))

missing = set(uses) - set(used_boxes)
if missing:
    fail(f"{len(missing)} used spares are not in {defin}, such as {sorted(missing)[0]}")
# A used cell is filled, with a ring 3 um outside it that stays visible
# at the width of the layout picture.
ring = round(3.0 / layout.dbu)
ring_line = round(1.0 / layout.dbu)
for box in used_boxes.values():
    frame.shapes(targets["used"]).insert(box)
    outer = pya.Region(box.enlarged(ring + ring_line, ring + ring_line))
    frame.shapes(targets["used"]).insert(outer - pya.Region(box.enlarged(ring, ring)))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1

# last in the list is drawn on top: upper metals over lower ones, all
# wires over the cells and macros, each metal showing those below it
for name in colours:
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colours).index(name)}/0"
    props.fill_color = 0xff000000 | colours[name]
    props.frame_color = 0xffd0d0d0 if name == "macros" else 0xff000000 | colours[name]
    props.dither_pattern = 0
    props.transparent = name in wire_layers
    view.insert_layer(view.end_layers(), props)

view.zoom_box(frame.bbox().to_dtype(picture.dbu))
view.save_image(png, int(width), int(int(width) / 2))
print(f"wrote {png}" + (f", {len(clusters)} spare clusters of {len(found)} cells framed" if listed else "")
      + (f", {len(used_boxes)} used spares marked" if uses else ""))

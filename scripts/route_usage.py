#!/usr/bin/env python3
# ----------------------------------------------------------------------
# route_usage.py  global-route track usage by layer and region
# ----------------------------------------------------------------------

import argparse
import bisect
import collections
import glob
import os
import pathlib
import re
import struct
import sys
import zlib

TEXEL_MASTER = "fakeram_256x64"
# instance names, below the top or below a wrapper of it
BANK_HALF = re.compile(r"^(?:\S+\.)?u_texel_store\.g_bank\[([0-7])\]\.u_(lo|hi)\.u_ram$")
CROSSBAR_PREFIX = "u_gather_crossbar."
REGION_ORDER = ["core", "channels", "middle_band", "column_selects", "east", "macros", "off_macros"]
# a gcell is named after the first of these that holds it
LOCATION_ORDER = ["channels", "column_selects", "middle_band", "east", "macros"]
TOP_COUNT = 20
SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS"}


def fail(message):
    print(f"route_usage: FAIL, {message}")
    sys.exit(1)


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if match:
        return [f"M{number}" for number in range(int(match.group(1)), int(match.group(2)) + 1)]
    if re.fullmatch(r"M\d+", text):
        return [text]
    fail(f"cannot read the layer range {text}")


# Settings -------------------------------------------------------------

def read_settings(path):
    if not path.is_file():
        fail(f"no settings file {path}")
    text = path.read_text()
    layers = re.search(r"^\s*set\s+signal_layers\s+(\S+)", text, re.M)
    block = re.search(r"^\s*set\s+routing_adjustment\s*\{([^}]*)\}", text, re.M)
    if not layers or not block:
        fail(f"{path} sets no signal_layers or no routing_adjustment")
    words = block.group(1).split()
    if not words or len(words) % 2:
        fail(f"cannot read routing_adjustment in {path}")
    adjustment = {}
    for group, share in zip(words[0::2], words[1::2]):
        for layer in layer_range(group):
            adjustment[layer] = float(share)
    signal_layers = layer_range(layers.group(1))
    missing = [layer for layer in signal_layers if layer not in adjustment]
    if missing:
        fail(f"{path} gives no routing adjustment for {', '.join(missing)}")
    return signal_layers, adjustment


# LEF ------------------------------------------------------------------

def read_directions(path):
    directions = {}
    layer = None
    routing = False
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1].upper()
        elif layer and words == ["END", layer]:
            layer = None
    return directions


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF ------------------------------------------------------------------

def statements(handle):
    """DEF statements with their section, one list of words each."""
    section = None
    words = []
    for line in handle:
        stripped = line.strip()
        if not words:
            head = stripped.split(maxsplit=1)[0] if stripped else ""
            if head == "END":
                section = None
                continue
            if section is None and head in SECTIONS:
                section = head
                continue
        if section not in (None, "COMPONENTS", "NETS"):
            continue
        # Routed nets run over many lines, and only their connections
        # are read.
        if section == "NETS" and "+" in words:
            if stripped.endswith(";"):
                yield section, words
                words = []
            continue
        words += stripped.replace(";", " ; ").split()
        if words and words[-1] == ";":
            yield section, words[:-1]
            words = []
    if words:
        fail("the DEF ends inside a statement")


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "tracks": collections.defaultdict(set),
              "gcells": {}, "components": [], "nets": {}}
    with open(path) as handle:
        for section, words in statements(handle):
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    xs, ys = points[0::2], points[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    x, y, count_x, count_y, step_x = (int(words[3]), int(words[4]), int(words[7]),
                                                      int(words[9]), int(words[11]))
                    layout["rows"].append((x, y, x + count_x * step_x, count_y))
                elif words[0] == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    layers = words[words.index("LAYER") + 1:]
                    for layer in layers:
                        layout["tracks"][layer, words[1]].update(range(start, start + count * step, step))
                elif words[0] == "GCELLGRID":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    lines = layout["gcells"].setdefault(words[1], set())
                    lines.update(range(start, start + count * step, step) if count > 1 else [start])
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1].replace("\\", ""), words[2]
                placed = [index for index, word in enumerate(words)
                          if word in ("PLACED", "FIXED", "COVER")]
                if placed:
                    at = placed[0]
                    layout["components"].append((name, master, int(words[at + 2]), int(words[at + 3]),
                                                 words[at + 5]))
            elif section == "NETS" and words[0] == "-":
                connections = words[2:words.index("+")] if "+" in words else words[2:]
                layout["nets"][words[1]] = connections.count("(")
    if not layout["units"] or not layout["die"]:
        fail(f"{path} has no UNITS or no DIEAREA")
    if not layout["rows"]:
        fail(f"{path} has no ROW")
    if not layout["tracks"]:
        fail(f"{path} has no TRACKS")
    if not layout["components"]:
        fail(f"{path} has no placed COMPONENTS")
    if not layout["nets"]:
        fail(f"{path} has no NETS")
    return layout


def core_box(rows):
    heights = sorted({y for _, y, _, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        fail("cannot tell the row height from a single row")
    height = min(steps)
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] + row[3] * height for row in rows))


def placed_box(x, y, orient, size, units):
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Gcell grid -----------------------------------------------------------

def grid_lines(layout, axis, guide_edges):
    low, high = (layout["die"][0], layout["die"][2]) if axis == "X" else (layout["die"][1], layout["die"][3])
    lines = layout["gcells"].get(axis)
    if not lines:
        # The commonest guide width is the step where the DEF has no grid.
        widths = collections.Counter(guide_edges)
        if not widths:
            fail(f"the DEF has no GCELLGRID {axis} and the guides give no gcell size")
        step = widths.most_common(1)[0][0]
        # the last gcell takes up the remainder, as in the router's grid
        lines = {low + index * step for index in range(max(1, (high - low) // step))}
    return sorted({line for line in lines if low <= line < high} | {low, high})


# Guides ---------------------------------------------------------------

def read_guides(path):
    """Boxes of each net as (x0, y0, x1, y1, layer), in file order."""
    if not path.is_file():
        fail(f"no guide file {path}")
    nets = {}
    net = None
    boxes = None
    number = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if boxes is None:
                if net is None:
                    if len(words) != 1 or words[0] in "()":
                        fail(f"{path} line {number}: expected a net name, read '{line.strip()}'")
                    net = words[0]
                elif words == ["("]:
                    boxes = []
                else:
                    fail(f"{path} line {number}: expected '(' after net {net}")
            elif words == [")"]:
                if not boxes:
                    fail(f"{path} line {number}: net {net} has no guide box")
                if net in nets:
                    fail(f"{path} line {number}: net {net} is guided twice")
                nets[net] = boxes
                net, boxes = None, None
            elif len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path} line {number}: empty guide box of net {net}")
                boxes.append((x0, y0, x1, y1, words[4]))
            else:
                fail(f"{path} line {number}: expected 'x0 y0 x1 y1 layer' in net {net}, "
                     f"read '{line.strip()}'")
    if net is not None:
        fail(f"{path} ends inside net {net} at line {number}, so the file is cut short")
    if not nets:
        fail(f"{path} holds no net")
    return nets


# Regions --------------------------------------------------------------

def find_regions(layout, sizes):
    units = layout["units"]
    core = core_box(layout["rows"])
    macros = []
    halves = {}
    crossbar = []
    for name, master, x, y, orient in layout["components"]:
        if "." + CROSSBAR_PREFIX in "." + name:
            crossbar.append((x, y))
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of macro {master}")
        box = placed_box(x, y, orient, sizes[master], units)
        macros.append(box)
        if master == TEXEL_MASTER:
            match = BANK_HALF.match(name)
            if not match:
                fail(f"texel macro {name} is not a bank half")
            halves[int(match.group(1)), match.group(2)] = box
    if len(halves) != 16:
        fail(f"found {len(halves)} texel macros in the DEF, expected 16")

    channels = []
    for bank in range(8):
        west, east = halves[bank, "lo"], halves[bank, "hi"]
        if west[2] > east[0]:
            west, east = east, west
        channels.append((west[2], west[1], east[0], west[3]))

    middle = (core[1] + core[3]) / 2
    store_west = min(box[0] for box in halves.values())
    store_east = max(box[2] for box in halves.values())
    north_low = min(box[1] for box in halves.values() if box[1] > middle)
    south_high = max(box[3] for box in halves.values() if box[1] <= middle)
    band = (store_west, south_high, store_east, north_low)

    # The column selects are the crossbar registers in the band. The few
    # placed elsewhere are left out of the box.
    inside = [(x, y) for x, y in crossbar if band[0] <= x < band[2] and band[1] <= y < band[3]]
    if not inside:
        fail(f"no {CROSSBAR_PREFIX}* register is placed in the middle band")
    xs, ys = [x for x, _ in inside], [y for _, y in inside]
    selects = (min(xs), max(band[1], min(ys)), max(xs), min(band[3], max(ys)))

    regions = {
        "core":           [core],
        "channels":       channels,
        "middle_band":    [band],
        "column_selects": [selects],
        "east":           [(store_east, core[1], core[2], core[3])],
        "macros":         macros,
    }
    return regions, (len(crossbar), len(inside))


def inside_any(x, y, boxes):
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


# Usage ----------------------------------------------------------------

class Usage:
    def __init__(self, layout, guides, layers, directions):
        self.layers = layers
        self.directions = directions
        widths = [box[2] - box[0] for boxes in guides.values() for box in boxes]
        heights = [box[3] - box[1] for boxes in guides.values() for box in boxes]
        self.x_lines = grid_lines(layout, "X", widths)
        self.y_lines = grid_lines(layout, "Y", heights)
        self.columns = len(self.x_lines) - 1
        self.rows = len(self.y_lines) - 1
        self.x_index = {line: index for index, line in enumerate(self.x_lines)}
        self.y_index = {line: index for index, line in enumerate(self.y_lines)}

        self.capacity = {}
        for layer in layers:
            horizontal = directions[layer] == "HORIZONTAL"
            tracks = sorted(layout["tracks"].get((layer, "Y" if horizontal else "X"), ()))
            if not tracks:
                fail(f"the DEF has no {'Y' if horizontal else 'X'} TRACKS for {layer}, "
                     f"whose preferred direction is {directions[layer].lower()}")
            lines = self.y_lines if horizontal else self.x_lines
            self.capacity[layer] = [bisect.bisect_left(tracks, upper) - bisect.bisect_left(tracks, lower)
                                    for lower, upper in zip(lines, lines[1:])]

        self.used = {layer: [0] * (self.columns * self.rows) for layer in layers}
        self.edges = collections.Counter()
        self.other_layers = collections.Counter()
        self.box_count = 0
        for net, boxes in guides.items():
            taken = set()
            for x0, y0, x1, y1, layer in boxes:
                self.box_count += 1
                if layer not in self.used:
                    self.other_layers[layer] += 1
                    continue
                try:
                    first_x, last_x = self.x_index[x0], self.x_index[x1]
                    first_y, last_y = self.y_index[y0], self.y_index[y1]
                except KeyError:
                    fail(f"guide box ({x0} {y0} {x1} {y1} {layer}) of net {net} is off the gcell grid")
                span = last_x - first_x if directions[layer] == "HORIZONTAL" else last_y - first_y
                self.edges[layer] += span - 1
                for row in range(first_y, last_y):
                    for column in range(first_x, last_x):
                        taken.add((layer, row * self.columns + column))
            # one track for each net in each gcell it crosses on a layer
            for layer, cell in taken:
                self.used[layer][cell] += 1

    def cell_capacity(self, layer, cell):
        row, column = divmod(cell, self.columns)
        return self.capacity[layer][row if self.directions[layer] == "HORIZONTAL" else column]

    def cell_box(self, cell):
        row, column = divmod(cell, self.columns)
        return (self.x_lines[column], self.y_lines[row], self.x_lines[column + 1], self.y_lines[row + 1])

    def cells_in(self, boxes):
        cells = []
        for row in range(self.rows):
            y = (self.y_lines[row] + self.y_lines[row + 1]) / 2
            for column in range(self.columns):
                x = (self.x_lines[column] + self.x_lines[column + 1]) / 2
                if inside_any(x, y, boxes):
                    cells.append(row * self.columns + column)
        return cells

    def totals(self, layer, cells):
        used = sum(self.used[layer][cell] for cell in cells)
        tracks = sum(self.cell_capacity(layer, cell) for cell in cells)
        return used, tracks

    def edge_capacity(self, layer):
        """Tracks summed over the gcell edges, as the router counts them."""
        crossings = self.columns - 1 if self.directions[layer] == "HORIZONTAL" else self.rows - 1
        return sum(self.capacity[layer]) * crossings


# Router log -----------------------------------------------------------

def read_router_log(path):
    if not path.is_file():
        fail(f"no router log {path}")
    text = path.read_text(errors="replace")
    resources = dict((layer, (int(original), int(derated))) for layer, original, derated in re.findall(
        r"^(M\d+)\s+(?:Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%\s*$", text, re.M))
    reports = re.split(r"(?i)congestion report", text)
    if len(reports) < 2:
        fail(f"{path} holds no congestion report of the global route")
    final = dict((layer, (int(resource), int(demand), float(share))) for layer, resource, demand, share
                 in re.findall(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", reports[-1], re.M))
    if not final:
        fail(f"cannot read the layer table of the last congestion report in {path}")
    return resources, final


# Picture --------------------------------------------------------------

GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "%": ["11001", "11010", "00100", "01011", "10011"],
}
RAMP = [(0.00, (24, 32, 96)), (0.30, (32, 128, 200)), (0.55, (96, 196, 96)),
        (0.80, (248, 208, 48)), (1.00, (216, 40, 32))]
OVER = (255, 64, 255)
MACRO_EDGE = (255, 255, 255)
SELECT_EDGE = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_picture(path, usage, die, regions):
    map_width, map_height, margin, legend = 560, 280, 10, 50
    width, height = margin + map_width + legend, margin * 2 + map_height
    pixels = [BACKGROUND] * (width * height)

    def put(x, y, value):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = value

    # The worst layer of each gcell, against the raw tracks. Against the
    # derated ones a fifth of the column selects reads over 100 %, since
    # the pin-access boxes on M2 and M3 count as well.
    worst = [0.0] * (usage.columns * usage.rows)
    for layer in usage.layers:
        for cell, used in enumerate(usage.used[layer]):
            if used:
                tracks = usage.cell_capacity(layer, cell)
                share = used / tracks if tracks else 2.0
                worst[cell] = max(worst[cell], share)

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    columns = [bisect.bisect_right(usage.x_lines, die[0] + (px + 0.5) * die_width / map_width) - 1
               for px in range(map_width)]
    rows = [bisect.bisect_right(usage.y_lines, die[3] - (py + 0.5) * die_height / map_height) - 1
            for py in range(map_height)]
    for py, row in enumerate(rows):
        for px, column in enumerate(columns):
            put(margin + px, margin + py, colour(worst[min(row, usage.rows - 1) * usage.columns
                                                       + min(column, usage.columns - 1)]))

    def outline(box, value, dashed=False):
        left = margin + round((box[0] - die[0]) * map_width / die_width)
        right = margin + round((box[2] - die[0]) * map_width / die_width) - 1
        top = margin + round((die[3] - box[3]) * map_height / die_height)
        bottom = margin + round((die[3] - box[1]) * map_height / die_height) - 1
        for x in range(left, right + 1):
            if not dashed or (x // 3) % 2 == 0:
                put(x, top, value)
                put(x, bottom, value)
        for y in range(top, bottom + 1):
            if not dashed or (y // 3) % 2 == 0:
                put(left, y, value)
                put(right, y, value)

    for box in regions["macros"]:
        outline(box, MACRO_EDGE)
    outline(regions["column_selects"][0], SELECT_EDGE, dashed=True)

    def text(x, y, string, scale=2):
        for glyph in string:
            for line, bits in enumerate(GLYPHS[glyph]):
                for bit, on in enumerate(bits):
                    if on == "1":
                        for dy in range(scale):
                            for dx in range(scale):
                                put(x + bit * scale + dx, y + line * scale + dy, (0, 0, 0))
            x += (len(GLYPHS[glyph][0]) + 1) * scale

    # scale bar, 0 to 120 %
    bar_left, bar_width = margin + map_width + 6, 8
    bar_top, bar_bottom = margin + 14, margin + map_height - 6
    top_share = 1.2
    for y in range(bar_top, bar_bottom + 1):
        share = top_share * (bar_bottom - y) / (bar_bottom - bar_top)
        for x in range(bar_left, bar_left + bar_width):
            put(x, y, colour(share))
    for share, label in ((0.0, "0"), (0.25, ""), (0.5, "50"), (0.75, ""), (1.0, "100")):
        y = bar_bottom - round(share / top_share * (bar_bottom - bar_top))
        for x in range(bar_left - 2, bar_left + bar_width + 2):
            put(x, y, (0, 0, 0))
        text(bar_left + bar_width + 4, y - 4, label)
    text(bar_left + bar_width + 4, margin - 4, "%")
    write_png(path, width, height, pixels)


# Report ---------------------------------------------------------------

def micron(value, units):
    return value / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    default_platform = os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if "FLOW_HOME" in os.environ else "")
    parser.add_argument("--platform", default=default_platform)
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    parser.add_argument("--router-log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    layers, adjustment = read_settings(pathlib.Path(args.settings))

    if not args.platform:
        fail("no platform folder, give --platform or set PLATFORM_DIR or FLOW_HOME")
    tech_lef = pathlib.Path(args.platform, "lef", "asap7_tech_1x_201209.lef")
    if not tech_lef.is_file():
        fail(f"no technology LEF {tech_lef}")
    directions = read_directions(tech_lef)
    missing = [layer for layer in layers if layer not in directions]
    if missing:
        fail(f"{tech_lef} gives no preferred direction for {', '.join(missing)}")
    kit_lefs = [pathlib.Path(path) for path in sorted(glob.glob(os.path.join(args.kit, "*.lef"))
                                                    + glob.glob(os.path.join(args.kit, "*", "*.lef")))]
    if not kit_lefs:
        fail(f"no macro LEF in {args.kit}")
    sizes = read_sizes(kit_lefs)

    def_path = pathlib.Path(args.def_file)
    if not def_path.is_file():
        fail(f"no DEF {def_path}")
    layout = read_def(def_path)
    units = layout["units"]
    guide_path = pathlib.Path(args.guide)
    guides = read_guides(guide_path)

    # Guides and DEF must come from one netlist: every net of two or
    # more connections is guided, and no guide names another net.
    routable = {net for net, count in layout["nets"].items() if count >= 2}
    unguided = routable - guides.keys()
    strangers = guides.keys() - layout["nets"].keys()
    if unguided or strangers:
        example = sorted(unguided or strangers)[0]
        fail(f"{guide_path} and {def_path} are not of one netlist: {len(unguided)} nets of the DEF "
             f"have no guide and {len(strangers)} guided nets are not in the DEF (such as {example})")

    regions, crossbar = find_regions(layout, sizes)
    usage = Usage(layout, guides, layers, directions)
    cells = {name: usage.cells_in(boxes) for name, boxes in regions.items()}
    macro_cells = set(cells["macros"])
    cells["off_macros"] = [cell for cell in cells["core"] if cell not in macro_cells]
    regions["off_macros"] = []
    banks = [f"channel_{bank}" for bank in range(len(regions["channels"]))]
    for name, box in zip(banks, regions["channels"]):
        cells[name] = usage.cells_in([box])
    table_order = REGION_ORDER[:2] + banks + REGION_ORDER[2:]

    router = read_router_log(pathlib.Path(args.router_log)) if args.router_log else None

    # Text report ------------------------------------------------------

    lines = []
    adjusted = ", ".join(f"{layer} {adjustment[layer]:.2f}" for layer in layers)
    lines += [
        f"Global-route track usage of {def_path.name}. Generated by scripts/route_usage.py in the route stage.",
        "",
        f"guides        {guide_path} ({len(guides)} nets, {usage.box_count} boxes)",
        f"layout        {def_path}",
        f"gcells        {usage.columns} x {usage.rows}, "
        f"{micron(usage.x_lines[1] - usage.x_lines[0], units):.3f} um",
        f"adjustment    {adjusted}",
        "",
        "Usage is the tracks taken by guides over the tracks of the layer's preferred direction in the",
        "DEF (raw). A net takes one track in each gcell that its guides cover on a layer. The derated",
        "figure divides by the tracks left after the settings' routing adjustment. Neither removes the",
        "tracks under macro obstructions or supply straps, which the router takes out as well. A via or",
        "pin-access box takes a track in its one gcell, so a single gcell can read over 100 %.",
        "",
        "Regions (um)",
        "",
        f"{'region':<16}{'boxes':>6}{'gcells':>8}   {'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}",
    ]
    for name in REGION_ORDER:
        boxes = regions[name]
        if boxes:
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            extent = "".join(f"{micron(value, units):8.2f}" for value in (x0, y0, x1, y1))
        else:
            extent = "   core less the macros"
        lines.append(f"{name:<16}{len(boxes) or '':>6}{len(cells[name]):>8}   {extent}")
    crossbar_total, crossbar_inside = crossbar
    lines += ["", f"column_selects is the bounding box of the {crossbar_inside} {CROSSBAR_PREFIX}* "
                  f"registers in the middle band ({crossbar_total - crossbar_inside} more sit outside it).",
              "A gcell belongs to a region when its centre does.", ""]

    lines += ["Usage by region, percent of raw tracks (of derated tracks)", ""]
    lines.append(f"{'region':<16}" + "".join(f"{layer:>15}" for layer in layers))
    summary = []
    for name in table_order:
        row = f"{name:<16}"
        shares = {}
        for layer in layers:
            used, tracks = usage.totals(layer, cells[name])
            shares[layer] = used / tracks if tracks else 0.0
            row += f"{100 * shares[layer]:8.1f} ({100 * shares[layer] / (1 - adjustment[layer]):4.0f})"
        lines.append(row)
        if name in banks:
            continue
        worst = max(layers, key=lambda layer: shares[layer] / (1 - adjustment[layer]))
        summary.append(f"route usage {name:<15}" + " ".join(f"{layer} {100 * shares[layer]:4.1f}"
                                                            for layer in layers)
                       + f"  % of raw tracks, worst {worst} ({100 * shares[worst] / (1 - adjustment[worst]):.1f} "
                         f"% of derated)")
    lines.append("")

    lines += ["Tracks used and raw tracks by region", ""]
    lines.append(f"{'region':<16}" + "".join(f"{layer:>19}" for layer in layers))
    for name in table_order:
        row = f"{name:<16}"
        for layer in layers:
            used, tracks = usage.totals(layer, cells[name])
            row += f"{used:>9} /{tracks:>8}"
        lines.append(row)
    lines.append("")
    if usage.other_layers:
        lines += ["Guide boxes on layers outside " + "-".join([layers[0], layers[-1]]) + ", not counted: "
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(usage.other_layers.items())), ""]

    lines += ["Against the router's own count", "",
              "The router counts demand on gcell edges, so a guide of k gcells crosses k - 1 of them, and",
              "its resource is what remains of the whole die after obstructions and the adjustment. The",
              "core column repeats the derated usage by gcells from the table above.", ""]
    header = f"{'layer':<7}{'guide edges':>12}{'raw edge tracks':>17}{'edge usage':>12}{'core':>8}"
    if router:
        header += f"{'router demand':>15}{'original':>10}{'resource':>10}{'router usage':>14}"
    lines.append(header)
    for layer in layers:
        raw = usage.edge_capacity(layer)
        used, tracks = usage.totals(layer, cells["core"])
        row = (f"{layer:<7}{usage.edges[layer]:>12}{raw:>17}{100 * usage.edges[layer] / raw:>11.1f}%"
               f"{100 * used / tracks / (1 - adjustment[layer]):>7.1f}%")
        if router:
            resources, final = router
            if layer not in final:
                fail(f"the router log has no usage of {layer}")
            if layer not in resources:
                fail(f"the router log has no resource analysis of {layer}")
            resource, demand, share = final[layer]
            original = resources[layer][0]
            row += f"{demand:>15}{original:>10}{resource:>10}{share:>13.1f}%"
        lines.append(row)
    lines.append("")

    lines += [f"Most used gcells by layer ({TOP_COUNT} each, raw and derated percent)", ""]
    located = [(name, set(cells[name])) for name in LOCATION_ORDER]
    for layer in layers:
        lines.append(f"{layer} ({usage.directions[layer].lower()})")
        lines.append(f"  {'rank':>4}  {'column':>6} {'row':>4}  {'x um':>7} {'y um':>7}  "
                     f"{'used':>5} {'tracks':>6}  {'raw':>6} {'derated':>8}  region")
        ranked = sorted((cell for cell, used in enumerate(usage.used[layer]) if used),
                        key=lambda cell: (-usage.used[layer][cell] / max(usage.cell_capacity(layer, cell), 1),
                                          -usage.used[layer][cell], cell))
        for rank, cell in enumerate(ranked[:TOP_COUNT], 1):
            row, column = divmod(cell, usage.columns)
            box = usage.cell_box(cell)
            tracks = usage.cell_capacity(layer, cell)
            share = usage.used[layer][cell] / tracks if tracks else float("inf")
            where = next((name for name, members in located if cell in members), "other")
            lines.append(f"  {rank:>4}  {column:>6} {row:>4}  {micron((box[0] + box[2]) / 2, units):7.2f} "
                         f"{micron((box[1] + box[3]) / 2, units):7.2f}  {usage.used[layer][cell]:>5} "
                         f"{tracks:>6}  {100 * share:5.0f}% {100 * share / (1 - adjustment[layer]):7.0f}%  "
                         f"{where}")
        lines.append("")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    for line in summary:
        print(line)
    print(f"route usage table in {out}")

    if args.png:
        picture = pathlib.Path(args.png)
        picture.parent.mkdir(parents=True, exist_ok=True)
        draw_picture(picture, usage, layout["die"], regions)
        print(f"route usage picture in {picture}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_breakdown.py  static drop by level, macro and region, with maps
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import route_usage  # noqa: E402

NETS = ("VDD", "VSS")
LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
STEP = 0.10


def fail(message):
    print(f"ir_breakdown: FAIL, {message}")
    sys.exit(1)


# Configuration ----------------------------------------------------------

def read_config(path):
    """The [power] table of a sign-off configuration and of the files it includes."""
    path = pathlib.Path(path)
    config = tomllib.loads(path.read_text())
    power = dict(config.get("power", {}))
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        included = read_config(name)
        for key, value in included.items():
            if key in power and isinstance(value, dict):
                merged = dict(value)
                merged.update(power[key])
                power[key] = merged
            else:
                power.setdefault(key, value)
    return power


def feed_points(power):
    sources = power.get("sources")
    if not sources:
        fail("the configuration gives no [power] sources")
    points = []
    for net in NETS:
        if not sources.get(net):
            fail(f"the configuration gives no feed point of {net}")
        for layer, x, y in sources[net]:
            points.append((net, layer, float(x), float(y)))
    return points


# Files of an analysis -------------------------------------------------

def read_voltages(path):
    """instance -> (terminal layer, x, y, volts) of its worst terminal."""
    worst = {}
    ground = path.name.startswith("VSS")
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            name, _, layer, x, y, volts = row
            name = name.replace("\\", "")
            volts = float(volts)
            if name not in worst or (volts > worst[name][3] if ground else volts < worst[name][3]):
                worst[name] = (layer, float(x), float(y), volts)
    if not worst:
        fail(f"{path} holds no instance")
    return worst


def read_powers(path, macro_mw):
    """instance -> (master, watts), macro power from the configuration added."""
    powers = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if not header or "instance" not in header or "total_w" not in header or "cell" not in header:
            fail(f"{path} is not a power table")
        name_at, cell_at, total_at = header.index("instance"), header.index("cell"), header.index("total_w")
        for row in rows:
            master = row[cell_at]
            watts = float(row[total_at]) + macro_mw.get(master, 0.0) * 1e-3
            powers[row[name_at]] = (master, watts)
    return powers


def drop_of(volts, net, supply):
    return (supply - volts) if net == "VDD" else volts


def is_macro(master):
    return master.startswith("fakeram")


# Drop by layer ----------------------------------------------------------

def run_analysis(runner, env, out):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "run.log", "w") as log:
        status = subprocess.call(runner + ["flow/ir_analysis.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    summary = out / "summary.txt"
    if status != 0 or not summary.is_file():
        fail(f"the analysis in {out} stopped (exit {status}); see {out / 'run.log'}")
    return out


# The drop is homogeneous of degree one in the resistances, so the
# sensitivity to each level's resistance, times that resistance, gives
# the level's share, and the shares add up to the drop (Euler's theorem
# for homogeneous functions). Each level is raised by STEP in a run of
# its own; the table shows what the linear estimate leaves over.
def layers(args):
    power = read_config(args.config)
    macro_mw = power.get("macro_mw", {})
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.sources:
        power["sources"] = tomllib.loads(pathlib.Path(args.sources).read_text())["sources"]
    sources = out / "sources.txt"
    sources.write_text("".join(f"{net} {layer} {x} {y}\n" for net, layer, x, y in feed_points(power)))

    base_env = dict(os.environ, IR_DB=args.db, IR_POWER=args.power, IR_SOURCES=str(sources),
                    IR_MACRO_MW=" ".join(f"{master} {mw}" for master, mw in macro_mw.items()))
    if args.grid:
        base_env["IR_GRID"] = "1"
    runner = args.runner
    cases = {"base": ""}
    for level in LEVELS:
        cases[level] = f"{level} {1.0 + STEP}"
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_analysis, runner, dict(base_env, IR_SCALE=scale, IR_OUT=str(out / name)),
                                     out / name)
                   for name, scale in cases.items()}
        folders = {name: future.result() for name, future in futures.items()}

    powers = read_powers(args.power, macro_mw)
    lines = [f"Drop by layer and via level, from the router's analysis of {args.db}",
             f"(each level's resistance raised by {STEP:.0%}; contribution = change / {STEP}).",
             ""]
    columns = []
    for net in NETS:
        base = read_voltages(folders["base"] / f"{net}.voltage.csv")
        supply = args.supply
        macros = {name: value for name, value in base.items() if is_macro(powers.get(name, ("", 0))[0])}
        logic = {name: value for name, value in base.items()
                 if name not in macros and powers.get(name, ("", 0.0))[1] > 0}
        if not macros or not logic:
            fail(f"{net}: no macro or no logic pin in the base analysis")
        for kind, group in (("macro", macros), ("logic", logic)):
            name = max(group, key=lambda n: drop_of(group[n][3], net, supply))
            columns.append((net, kind, name, drop_of(group[name][3], net, supply)))
    table = {}
    for level in LEVELS:
        table[level] = []
        for net, kind, name, base_drop in columns:
            scaled = read_voltages(folders[level] / f"{net}.voltage.csv")
            if name not in scaled:
                fail(f"{name} is missing from the {level} run")
            table[level].append((drop_of(scaled[name][3], net, args.supply) - base_drop) / STEP)
    for net, kind, name, drop in columns:
        lines.append(f"{net} worst {kind} pin: {name}, {drop * 1e3:.2f} mV")
    lines.append("")
    heads = [f"{net} {kind}" for net, kind, _, _ in columns]
    lines.append(f"{'level':<8}" + "".join(f"{head:>14}" for head in heads) + "   (mV, share of the drop)")
    for level in LEVELS:
        cells = "".join(f"{value * 1e3:8.2f} {value / column[3]:4.0%}" for value, column in zip(table[level], columns))
        lines.append(f"{level:<8}{cells}")
    sums = [sum(table[level][index] for level in LEVELS) for index in range(len(columns))]
    lines.append(f"{'sum':<8}" + "".join(f"{value * 1e3:8.2f}     " for value in sums))
    lines.append(f"{'drop':<8}" + "".join(f"{column[3] * 1e3:8.2f}     " for column in columns))
    lines.append(f"{'rest':<8}" + "".join(f"{(column[3] - value) * 1e3:8.2f}     "
                                          for value, column in zip(sums, columns)))
    text = "\n".join(lines) + "\n"
    (out / "layers.txt").write_text(text)
    print(text, end="")
    for value, column in zip(sums, columns):
        if abs(column[3] - value) > 0.05 * column[3]:
            fail(f"the levels add up to {value * 1e3:.2f} mV of {column[3] * 1e3:.2f} mV at {column[2]}")


# Report of one analysis -----------------------------------------------

DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"], "m": ["00000", "11110", "10101", "10101", "10101"],
    "V": ["101", "101", "101", "101", "010"], " ": ["0", "0", "0", "0", "0"],
}


def draw_map(path, net, voltages, supply, limit_mv, die, macros, points, units):
    map_width, map_height, margin, legend = 560, 280, 10, 60
    width, height = margin + map_width + legend, margin * 2 + map_height
    pixels = [route_usage.BACKGROUND] * (width * height)

    def put(x, y, value):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = value

    die_um = [value / units for value in die]
    scale_x = map_width / (die_um[2] - die_um[0])
    scale_y = map_height / (die_um[3] - die_um[1])
    worst = {}
    for layer, x, y, volts in voltages.values():
        px = min(map_width - 1, max(0, int((x - die_um[0]) * scale_x)))
        py = min(map_height - 1, max(0, int((die_um[3] - y) * scale_y)))
        drop = drop_of(volts, net, supply) * 1e3
        worst[px, py] = max(worst.get((px, py), 0.0), drop)
    # Pins are sparser than pixels: each pixel takes the worst pin within
    # two pixels.
    for py in range(map_height):
        for px in range(map_width):
            near = [worst[qx, qy] for qx in range(px - 2, px + 3) for qy in range(py - 2, py + 3) if (qx, qy) in worst]
            if near:
                put(margin + px, margin + py, route_usage.colour(max(near) / limit_mv))

    def to_pixel(x, y):
        return margin + round((x - die_um[0]) * scale_x), margin + round((die_um[3] - y) * scale_y)

    # A macro's current enters at its supply pins, so its box takes the
    # colour of its worst pin.
    for name, box in macros.items():
        left, top = to_pixel(box[0] / units, box[3] / units)
        right, bottom = to_pixel(box[2] / units, box[1] / units)
        if name in voltages:
            fill = route_usage.colour(drop_of(voltages[name][3], net, supply) * 1e3 / limit_mv)
            for y in range(top, bottom):
                for x in range(left, right):
                    put(x, y, fill)
        for x in range(left, right):
            put(x, top, route_usage.MACRO_EDGE)
            put(x, bottom - 1, route_usage.MACRO_EDGE)
        for y in range(top, bottom):
            put(left, y, route_usage.MACRO_EDGE)
            put(right - 1, y, route_usage.MACRO_EDGE)
    for x, y in points:
        cx, cy = to_pixel(x, y)
        for d in range(-3, 4):
            put(cx + d, cy, (0, 0, 0))
            put(cx, cy + d, (0, 0, 0))

    def text(x, y, string, scale=2):
        for glyph in string:
            for line, bits in enumerate(DIGITS[glyph]):
                for bit, on in enumerate(bits):
                    if on == "1":
                        for dy in range(scale):
                            for dx in range(scale):
                                put(x + bit * scale + dx, y + line * scale + dy, (0, 0, 0))
            x += (len(DIGITS[glyph][0]) + 1) * scale

    bar_left, bar_width = margin + map_width + 6, 8
    bar_top, bar_bottom = margin + 14, margin + map_height - 6
    top_share = 1.2
    for y in range(bar_top, bar_bottom + 1):
        share = top_share * (bar_bottom - y) / (bar_bottom - bar_top)
        for x in range(bar_left, bar_left + bar_width):
            put(x, y, route_usage.colour(share))
    for share in (0.0, 0.5, 1.0):
        y = bar_bottom - round(share / top_share * (bar_bottom - bar_top))
        for x in range(bar_left - 2, bar_left + bar_width + 2):
            put(x, y, (0, 0, 0))
        text(bar_left + bar_width + 4, y - 4, f"{share * limit_mv:.1f}".rstrip("0").rstrip(".") or "0")
    text(bar_left, margin - 4, "mV")
    route_usage.write_png(pathlib.Path(path), width, height, pixels)


def current_by_level(path):
    """Sum of the current through the cuts of each via level, and the largest wire current of each layer."""
    cuts = collections.Counter()
    largest = collections.Counter()
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1] != "Current":
            fail(f"{path} is not a current file")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            low, high, amps = row[0], row[3], abs(float(row[6]))
            if low == high:
                largest[low] = max(largest[low], amps)
            else:
                pair = tuple(sorted((low, high), key=lambda name: int(name[1:]) if name[1:].isdigit() else 99))
                cuts[f"{pair[0]}-{pair[1]}"] += amps
    return cuts, largest


def current_by_pad(path, points, reach=0.5):
    """Current that each pad feeds. Each feed point is taken at the M9 node
    of its strap nearest to it, and all current at that node flows out of
    it, so the magnitudes of its segments add up to the point's current."""
    nodes = collections.defaultdict(set)
    at_node = collections.Counter()
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1] != "Current":
            fail(f"{path} is not a current file")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            amps = abs(float(row[6]))
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                if layer == "M9":
                    node = (round(float(x), 3), round(float(y), 3))
                    nodes[node[0]].add(node[1])
                    at_node[node] += amps
    pads = collections.Counter()
    for pad, x, y in points:
        column = nodes.get(round(x, 3))
        if not column:
            fail(f"{path}: no M9 node on the strap of the feed point ({x}, {y})")
        nearest = min(column, key=lambda value: abs(value - y))
        if abs(nearest - y) > reach:
            fail(f"{path}: the nearest M9 node to the feed point ({x}, {y}) lies {abs(nearest - y):.3f} um away")
        pads[pad] += at_node[(round(x, 3), nearest)]
    return pads


def pads_of(points, gap=5.0):
    """Feed points of one rail grouped into pads: points on one row within
    the gap of each other belong to one pad, named by its centre."""
    grouped = []
    for y in sorted({y for _, _, y in points}):
        row = sorted(x for _, x, yy in points if yy == y)
        start = 0
        for index in range(1, len(row) + 1):
            if index == len(row) or row[index] - row[index - 1] > gap:
                members = row[start:index]
                name = f"({(members[0] + members[-1]) / 2:.2f}, {y:.2f})"
                grouped += [(name, x, y) for x in members]
                start = index
    return grouped


def region_of(x, y, regions):
    for name in ("macros", "channels", "middle_band", "east"):
        if route_usage.inside_any(x, y, regions[name]):
            return name
    return "edge"


def report(args):
    power = read_config(args.config)
    macro_mw = power.get("macro_mw", {})
    powers = read_powers(args.power, macro_mw)
    layout = route_usage.read_def(args.def_file)
    units = layout["units"]
    kit = pathlib.Path(args.kit)
    sizes = route_usage.read_sizes(sorted(kit.glob("*.lef")))
    regions, _ = route_usage.find_regions(layout, sizes)
    placed = {name: (master, x, y) for name, master, x, y, _ in layout["components"]}
    ir = pathlib.Path(args.ir)
    supply = args.supply
    limit_mv = args.limit_pct / 100 * supply * 1e3

    lines = [f"Static drop of {ir} at {sum(w for _, w in powers.values()) * 1e3:.1f} mW "
             f"(power table {args.power}, macro power of the configuration added)", ""]
    if args.sources:
        power["sources"] = tomllib.loads(pathlib.Path(args.sources).read_text())["sources"]
    points = collections.defaultdict(list)
    for net, layer, x, y in feed_points(power):
        points[net].append((x, y))
    per_net = {}
    for net in NETS:
        voltages = read_voltages(ir / f"{net}.voltage.csv")
        per_net[net] = voltages
        drops = {name: drop_of(value[3], net, supply) for name, value in voltages.items()}
        macro_names = [name for name in drops if is_macro(powers.get(name, ("", 0))[0])]
        logic_names = [name for name in drops if name not in macro_names and powers.get(name, ("", 0.0))[1] > 0]
        worst_macro = max(macro_names, key=drops.get)
        worst_logic = max(logic_names, key=drops.get)
        mean = sum(drops[name] for name in logic_names + macro_names) / len(logic_names + macro_names)
        lines.append(f"{net}: worst {max(drops.values()) * 1e3:.2f} mV "
                     f"({max(drops.values()) / supply:.2%}), mean over powered pins {mean * 1e3:.2f} mV; "
                     f"worst macro {worst_macro} {drops[worst_macro] * 1e3:.2f} mV; "
                     f"worst logic {worst_logic} at ({voltages[worst_logic][1]:.1f}, {voltages[worst_logic][2]:.1f}) "
                     f"{drops[worst_logic] * 1e3:.2f} mV")
        if args.png_prefix:
            macros = {name: route_usage.placed_box(x, y, orient, sizes[master], units)
                      for name, master, x, y, orient in layout["components"] if is_macro(master)}
            draw_map(f"{args.png_prefix}{net}.png", net, voltages, supply, limit_mv, layout["die"], macros,
                     points[net], units)
    lines.append("")

    lines.append("Macros (current at the power corner's supply):")
    lines.append(f"{'instance':<52}{'master':<18}{'mW':>7}{'mA':>7}{'VDD mV':>8}{'VSS mV':>8}")
    macro_rows = sorted((name for name, (master, _) in powers.items() if is_macro(master)),
                        key=lambda name: -drop_of(per_net['VDD'].get(name, (0, 0, 0, supply))[3], 'VDD', supply))
    for name in macro_rows:
        master, watts = powers[name]
        vdd = drop_of(per_net["VDD"][name][3], "VDD", supply) if name in per_net["VDD"] else float("nan")
        vss = drop_of(per_net["VSS"][name][3], "VSS", supply) if name in per_net["VSS"] else float("nan")
        lines.append(f"{name:<52}{master:<18}{watts * 1e3:7.2f}{watts / supply * 1e3:7.2f}{vdd * 1e3:8.2f}{vss * 1e3:8.2f}")
    lines.append("")

    area = {}
    for name, boxes in regions.items():
        area[name] = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / units / units
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, watts) in powers.items():
        if name not in placed or watts <= 0:
            continue
        _, x, y = placed[name]
        region = "macros" if is_macro(master) else region_of(x, y, regions)
        entry = totals[region]
        entry[0] += 1
        entry[1] += watts
        for index, net in ((2, "VDD"), (3, "VSS")):
            if name in per_net[net]:
                entry[index] = max(entry[index], drop_of(per_net[net][name][3], net, supply))
    lines.append("Regions (logic by placement; the channels, middle band and east as in the route usage report):")
    lines.append(f"{'region':<14}{'cells':>8}{'um2':>9}{'mW':>8}{'mA':>8}{'mA/mm2':>9}{'VDD mV':>8}{'VSS mV':>8}")
    for region in ("macros", "channels", "middle_band", "east", "edge"):
        if region not in totals:
            continue
        count, watts, vdd, vss = totals[region]
        size = area.get(region, 0.0)
        density = f"{watts / supply * 1e3 / (size * 1e-6):9.0f}" if size else f"{'':>9}"
        lines.append(f"{region:<14}{count:8d}{size:9.0f}{watts * 1e3:8.2f}{watts / supply * 1e3:8.2f}{density}"
                     f"{vdd * 1e3:8.2f}{vss * 1e3:8.2f}")
    lines.append("")

    lines.append("Current through each via level (sum over the cuts of the rail), and the largest wire current of each layer:")
    for net in NETS:
        cuts, largest = current_by_level(ir / f"{net}.current.csv")
        lines.append(f"{net}: " + ", ".join(f"{pair} {amps * 1e3:.1f} mA" for pair, amps in sorted(cuts.items(),
                     key=lambda item: int(item[0].split('-')[0][1:]))))
        lines.append(f"{net} largest: " + ", ".join(f"{layer} {amps * 1e3:.2f} mA" for layer, amps in
                                                   sorted(largest.items(), key=lambda item: int(item[0][1:]))))
    lines.append("")

    lines.append("Current fed by each pad (from the current files, at the feed points):")
    for net in NETS:
        rail = [(x, y) for name, layer, x, y in feed_points(power) if name == net]
        grouped = pads_of([(net, x, y) for x, y in rail])
        pads = current_by_pad(ir / f"{net}.current.csv", grouped)
        idle = [name for name, amps in pads.items() if amps <= 0]
        if idle:
            fail(f"{net}: no current at the pads {', '.join(idle)}")
        total = sum(pads.values())
        worst = max(pads, key=pads.get)
        lines.append(f"{net}: {len(pads)} pads, {total * 1e3:.1f} mA in all, mean {total / len(pads) * 1e3:.2f} mA, "
                     f"most {pads[worst] * 1e3:.2f} mA at {worst}, least {min(pads.values()) * 1e3:.2f} mA")
        lines.append(f"{net} by pad: " + ", ".join(f"{name} {amps * 1e3:.2f}" for name, amps in sorted(pads.items())))
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")


def sources(args):
    points = feed_points(read_config(args.config))
    pathlib.Path(args.out).write_text("".join(f"{net} {layer} {x} {y}\n" for net, layer, x, y in points))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("sources", help="feed points of the configuration, a line each: net layer x y")
    one.add_argument("--config", required=True)
    one.add_argument("--out", required=True)

    one = commands.add_parser("layers", help="drop at the worst macro and logic pins by routing and via level, "
                              "from the router's analysis")
    one.add_argument("--config", required=True)
    one.add_argument("--db", required=True)
    one.add_argument("--power", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--jobs", type=int, default=4)
    one.add_argument("--supply", type=float, default=0.70)
    one.add_argument("--grid", action="store_true", help="rebuild the grid from the settings first")
    one.add_argument("--sources", default="", help="feed points as the power sources script writes them, "
                     "in place of the configuration's")
    one.add_argument("runner", nargs=argparse.REMAINDER, help="-- the router's command line up to the script")

    one = commands.add_parser("report", help="currents by macro and region, worst pins, current by via level "
                              "and a drop map of each rail, from one analysis's files")
    one.add_argument("--config", required=True)
    one.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    one.add_argument("--power", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--kit", required=True)
    one.add_argument("--supply", type=float, default=0.70)
    one.add_argument("--limit-pct", type=float, default=1.0)
    one.add_argument("--png-prefix", default="")
    one.add_argument("--sources", default="", help="feed points as the power sources script writes them, "
                     "in place of the configuration's")
    one.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "layers":
        if args.runner and args.runner[0] == "--":
            args.runner = args.runner[1:]
        if not args.runner:
            fail("no runner given after --")
        layers(args)
    elif args.command == "report":
        report(args)
    else:
        sources(args)


if __name__ == "__main__":
    main()

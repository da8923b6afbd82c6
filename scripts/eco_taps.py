#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_taps.py  proved netlist nets of the clamp compares
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import gzip
import os
import pathlib
import random
import re
import subprocess
import sys
import time

LANES = 4
CHANNELS = 3
SUM_BITS = 26
CARRY_LOW = 2
POINT = 11
VALUE_BITS = SUM_BITS - POINT
TEXEL_BITS = 10
COMPARES = [f"{kind}[{ch}]" for kind in ("below", "above") for ch in range(CHANNELS)]
CLIPS = [f"clipped[{ch}]" for ch in range(CHANNELS)]
MATRIX = "g_lane[{lane}].u_color_matrix"
CONFIG = "u_config_registers"


def fail(message, out=None):
    line = f"eco_taps: FAIL, {message}"
    print(line)
    if out:
        pathlib.Path(out, "verdict.txt").write_text(line + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Syntax tree of a Liberty function: inversion binds first, then XOR, AND and OR."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in '{text}'")
    return tree


def python_text(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_text(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1])} {operator} {python_text(node[2])})"


def smt_text(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_text(node[1], names)})"
    return f"({kind} {smt_text(node[1], names)} {smt_text(node[2], names)})"


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


class Function:
    def __init__(self, text):
        self.tree = parse_function(text)
        self.pins = sorted(pins_of(self.tree))
        self.evaluate = eval(f"lambda MASK, {', '.join(self.pins)}: {python_text(self.tree)}")

    def smt(self, names):
        return smt_text(self.tree, names)


LIBERTY_ITEM = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^)"\s]+)"?\s*\)'
                          r'|^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', re.M)


def read_liberty(directory):
    """{cell: {output pin: Function}} of every combinational cell of the SS libraries."""
    paths = sorted(pathlib.Path(directory).glob("asap7sc7p5t_*_*VT_SS_nldm_*.lib.gz"))
    if not paths:
        fail(f"no SS Liberty files in {directory}")
    cells = {}
    for path in paths:
        with gzip.open(path, "rt") as stream:
            text = stream.read()
        cell = pin = direction = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell, pin = name, None
                cells.setdefault(cell, {})
            elif group == "pin":
                pin, direction = name, None
            elif attribute == "direction":
                direction = value.strip()
            elif attribute == "function" and cell and pin and direction == "output":
                cells[cell][pin] = Function(value)
    return {cell: outputs for cell, outputs in cells.items() if outputs}, paths


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, library):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+\S+\s*\([^;]*\)\s*;", text)
        end = text.rfind("endmodule")
        if not header or end < 0:
            fail(f"{path} holds no module")
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.cut = set()
        for statement in text[header.end():end].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"cannot read the statement '{statement[:80]}' of {path}")
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, value in CONNECTION.findall(body):
                parts = value.strip("{}").split(",") if value.startswith("{") else [value]
                pins[pin] = [net_name(part) for part in parts if part.strip()]
            self.cells[name] = cell
            self.pins[name] = pins
            outputs = library.get(cell)
            if outputs is None:
                self.cut.add(cell)
            for pin, nets in pins.items():
                for net in nets:
                    if outputs and pin in outputs:
                        if net in self.driver:
                            fail(f"net {net} has two drivers in {path}")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, instance, pin):
        nets = self.pins.get(instance, {}).get(pin)
        if not nets or len(nets) != 1:
            fail(f"instance {instance} has no single net on pin {pin}")
        return nets[0]

    def inputs(self, net, library):
        instance, pin = self.driver[net]
        function = library[self.cells[instance]][pin]
        return {name: self.pin_net(instance, name) for name in function.pins}

    def cone(self, roots, library):
        """Driven nets of the fan-in cone in evaluation order, and its free nets."""
        order = []
        leaves = set()
        state = {}
        for root in roots:
            stack = [root]
            while stack:
                net = stack[-1]
                if net not in self.driver:
                    leaves.add(net)
                    state[net] = 2
                    stack.pop()
                    continue
                if state.get(net) == 2:
                    stack.pop()
                    continue
                if state.get(net) == 1:
                    state[net] = 2
                    order.append(net)
                    stack.pop()
                    continue
                state[net] = 1
                for source in self.inputs(net, library).values():
                    if state.get(source) == 1:
                        fail(f"combinational loop through {source}")
                    if source not in state:
                        stack.append(source)
        return order, leaves


# ----------------------------------------------------------------------
# Registers of the compares
# ----------------------------------------------------------------------

def read_registers(path):
    """{RTL bit: (instance, pin, inverted)} of the kept registers."""
    registers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 5 or fields[1] != "kept":
            continue
        registers[fields[0]] = (fields[2], fields[3], fields[4] == "inverted")
    return registers


def register_bits(lane):
    """{RTL bit: (variable, bit)} read by the lane's compares."""
    matrix = MATRIX.format(lane=lane)
    bits = {}
    for ch in range(CHANNELS):
        for bit in range(SUM_BITS):
            bits[f"{matrix}.sum[{SUM_BITS * ch + bit}]"] = (f"sum{ch}", bit)
        for bit in range(SUM_BITS - CARRY_LOW):
            bits[f"{matrix}.carry[{(SUM_BITS - CARRY_LOW) * ch + bit}]"] = (f"carry{ch}", bit)
    for bit in range(TEXEL_BITS):
        bits[f"{CONFIG}.clamp_low[{bit}]"] = ("clamp_low", bit)
        bits[f"{CONFIG}.clamp_high[{bit}]"] = ("clamp_high", bit)
    return bits


def variable_widths():
    widths = {"clamp_low": TEXEL_BITS, "clamp_high": TEXEL_BITS}
    for ch in range(CHANNELS):
        widths[f"sum{ch}"] = SUM_BITS
        widths[f"carry{ch}"] = SUM_BITS - CARRY_LOW
    return widths


def leaf_map(lane, netlist, registers):
    """{QN net: (variable, bit, inverted)} of the lane's compare registers."""
    leaves = {}
    for source, (variable, bit) in register_bits(lane).items():
        if source not in registers:
            continue
        instance, pin, inverted = registers[source]
        leaves[netlist.pin_net(instance, pin)] = (variable, bit, inverted)
    return leaves


def channel_inputs(lane, netlist, registers):
    nets = []
    for k in range(CHANNELS * TEXEL_BITS):
        source = f"{MATRIX.format(lane=lane)}.channel[{k}]"
        if source not in registers:
            fail(f"register {source} is not kept")
        nets.append(netlist.pin_net(registers[source][0], "D"))
    return nets


# ----------------------------------------------------------------------
# RTL of the clamp
# ----------------------------------------------------------------------

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def rtl_value(state, ch):
    total = (state[f"sum{ch}"] + (state[f"carry{ch}"] << CARRY_LOW)) % (1 << SUM_BITS)
    return signed(total >> POINT, VALUE_BITS)


def rtl_compare(state, compare):
    value = rtl_value(state, int(compare[-2]))
    below = value < state["clamp_low"]
    above = value > state["clamp_high"]
    return int({"below": below, "above": above, "clipped": below or above}[compare[:-3]])


def rtl_channel(state, ch):
    value = rtl_value(state, ch)
    if value < state["clamp_low"]:
        return state["clamp_low"]
    if value > state["clamp_high"]:
        return state["clamp_high"]
    return value % (1 << TEXEL_BITS)


def smt_rtl(compare):
    ch = compare[-2]
    total = f"(bvadd sum{ch} (concat carry{ch} #b{'0' * CARRY_LOW}))"
    value = f"((_ extract {SUM_BITS - 1} {POINT}) {total})"
    below = f"(bvslt {value} ((_ zero_extend {VALUE_BITS - TEXEL_BITS}) clamp_low))"
    above = f"(bvsgt {value} ((_ zero_extend {VALUE_BITS - TEXEL_BITS}) clamp_high))"
    return {"below": below, "above": above, "clipped": f"(or {below} {above})"}[compare[:-3]]


# ----------------------------------------------------------------------
# Random and directed patterns
# ----------------------------------------------------------------------

def pick_bounds(generator):
    choice = generator.randrange(6)
    if choice == 0:
        low = generator.randrange(1 << TEXEL_BITS)
        return low, generator.randrange(low + 1)
    if choice == 1:
        low = generator.randrange(1 << TEXEL_BITS)
        return low, low
    if choice == 2:
        return 0, (1 << TEXEL_BITS) - 1
    low = generator.randrange(1 << TEXEL_BITS)
    return low, generator.randrange(low, 1 << TEXEL_BITS)


def pick_value(generator, low, high):
    choice = generator.randrange(8)
    if choice < 5:
        return [low, low - 1, low + 1, high, high - 1, high + 1][generator.randrange(6)]
    if choice == 5:
        return -generator.randrange(1, 1 << (VALUE_BITS - 1))
    if choice == 6:
        return generator.randrange(1 << TEXEL_BITS, 1 << (VALUE_BITS - 1))
    return generator.randrange(1 << TEXEL_BITS)


def build_channel(generator, value):
    """Sum and carry words whose total has the given value bits and random carries below them."""
    fraction = [0, (1 << POINT) - 1, generator.randrange(1 << POINT)][generator.randrange(3)]
    total = ((value % (1 << VALUE_BITS)) << POINT) | fraction
    carry = generator.randrange(1 << (SUM_BITS - CARRY_LOW))
    return (total - (carry << CARRY_LOW)) % (1 << SUM_BITS), carry


def make_patterns(count, seed):
    generator = random.Random(seed)
    patterns = []
    for index in range(count):
        directed = index % 4 != 0
        if directed:
            low, high = pick_bounds(generator)
        else:
            low, high = generator.randrange(1 << TEXEL_BITS), generator.randrange(1 << TEXEL_BITS)
        pattern = {"clamp_low": low, "clamp_high": high, "lanes": []}
        for _ in range(LANES):
            state = {"clamp_low": low, "clamp_high": high}
            for ch in range(CHANNELS):
                if directed:
                    state[f"sum{ch}"], state[f"carry{ch}"] = build_channel(generator, pick_value(generator, low, high))
                else:
                    state[f"sum{ch}"] = generator.randrange(1 << SUM_BITS)
                    state[f"carry{ch}"] = generator.randrange(1 << (SUM_BITS - CARRY_LOW))
            pattern["lanes"].append(state)
        patterns.append(pattern)
    return patterns


def pack(bits):
    return int("".join("1" if bit else "0" for bit in reversed(bits)), 2)


def simulate(netlist, library, order, leaves, lane, patterns, registers, generator):
    """{net: bit vector over the patterns} of the lane's cone."""
    mask = (1 << len(patterns)) - 1
    mapped = leaf_map(lane, netlist, registers)
    values = {}
    for net in leaves:
        if net in mapped:
            variable, bit, inverted = mapped[net]
            vector = pack([pattern["lanes"][lane][variable] >> bit & 1 for pattern in patterns])
            values[net] = vector ^ mask if inverted else vector
        else:
            values[net] = generator.getrandbits(len(patterns))
    for net in order:
        instance, pin = netlist.driver[net]
        function = library[netlist.cells[instance]][pin]
        arguments = {name: values[netlist.pin_net(instance, name)] for name in function.pins}
        values[net] = function.evaluate(mask, **arguments)
    return values


# ----------------------------------------------------------------------
# Miters
# ----------------------------------------------------------------------

def write_miter(path, netlist, library, lane, compare, net, complement, registers):
    order, leaves = netlist.cone([net], library)
    mapped = leaf_map(lane, netlist, registers)
    symbols = {}
    lines = ["(set-logic QF_BV)", "(set-option :produce-models true)"]
    for variable, width in variable_widths().items():
        lines.append(f"(declare-const {variable} (_ BitVec {width}))")
    for leaf in sorted(leaves):
        symbols[leaf] = f"n{len(symbols)}"
        if leaf in mapped:
            variable, bit, inverted = mapped[leaf]
            level = "#b0" if inverted else "#b1"
            lines.append(f"(define-fun {symbols[leaf]} () Bool (= ((_ extract {bit} {bit}) {variable}) {level}))")
        else:
            lines.append(f"(declare-const {symbols[leaf]} Bool)")
    for driven in order:
        instance, pin = netlist.driver[driven]
        function = library[netlist.cells[instance]][pin]
        names = {name: symbols[source] for name, source in netlist.inputs(driven, library).items()}
        symbols[driven] = f"n{len(symbols)}"
        lines.append(f"(define-fun {symbols[driven]} () Bool {function.smt(names)})")
    lines.append(f"(define-fun tap () Bool {symbols[net]})")
    lines.append(f"(define-fun compare () Bool {smt_rtl(compare)})")
    lines.append(f"(assert (not (= tap {'(not compare)' if complement else 'compare'})))")
    lines.append("(check-sat)")
    path.write_text("\n".join(lines) + "\n")
    free = len([leaf for leaf in leaves if leaf not in mapped])
    return len(order), free


def run_z3(path, timeout, with_model=False):
    text = path.read_text()
    if with_model:
        text += f"(get-value (tap compare {' '.join(variable_widths())}))\n"
    try:
        run = subprocess.run(["z3", f"-T:{timeout}", "-in", "-smt2"], input=text, capture_output=True,
                             text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return "timeout", ""
    lines = run.stdout.strip().splitlines()
    return (lines[0].strip() if lines else "error"), run.stdout


def counterexample(model, compare):
    values = {}
    for name, literal in re.findall(r"\((\w+)\s+(#b[01]+|#x[0-9a-f]+|true|false)\)", model):
        if literal in ("true", "false"):
            values[name] = int(literal == "true")
        else:
            values[name] = int(literal[2:], 2 if literal[1] == "b" else 16)
    if "tap" not in values:
        return "no model"
    ch = int(compare[-2])
    value = rtl_value(values, ch)
    return (f"sum[{ch}]=0x{values[f'sum{ch}']:07x} carry[{ch}]=0x{values[f'carry{ch}']:06x} value={value} "
            f"clamp_low={values['clamp_low']} clamp_high={values['clamp_high']} "
            f"{compare}={values['compare']} net={values['tap']}")


# ----------------------------------------------------------------------
# Table of taps
# ----------------------------------------------------------------------

def tap_row(netlist, lane_nets, lane, compare, net, complement):
    instance, _ = netlist.driver[net]
    loads = netlist.loads.get(net, [])
    muxes = {netlist.driver[d][0] for d in lane_nets if d in netlist.driver}
    feeds = len({name for name, _ in loads if name in muxes})
    return [str(lane), compare, net, "complement" if complement else "equal", instance,
            netlist.cells[instance], str(len(loads)), "yes" if feeds else "no", str(feeds)]


def prove_one(args, netlist, library, registers, out):
    if args.prove[0] not in [str(lane) for lane in range(LANES)]:
        fail(f"lane must be 0 to {LANES - 1}")
    if args.prove[1] not in COMPARES + CLIPS:
        fail(f"compare must be one of {', '.join(COMPARES + CLIPS)}")
    lane, compare, net = int(args.prove[0]), args.prove[1], args.prove[2]
    if net not in netlist.driver:
        fail(f"net {net} has no combinational driver in {args.netlist}")
    path = out / "prove.smt2"
    cells, free = write_miter(path, netlist, library, lane, compare, net, args.complement, registers)
    result, model = run_z3(path, args.timeout)
    relation = "the complement of" if args.complement else "equal to"
    subject = f"lane {lane} {compare}, net {net} as its {'complement' if args.complement else 'equal'}"
    print(f"eco_taps: cone of {cells} cells, {free} free nets besides the lane's registers")
    if result == "unsat":
        print(f"eco_taps: proved, {subject}")
        return 0
    if result == "sat":
        _, model = run_z3(path, args.timeout, with_model=True)
        print(f"eco_taps: not equal, {subject}: net is not {relation} the compare at {counterexample(model, compare)}")
        return 1
    print(f"eco_taps: no proof, {subject}: z3 answered '{result}'")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--registers", default="build/synth/registers.tsv")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/eco1/taps")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=120, help="seconds per proof")
    parser.add_argument("--prove", nargs=3, metavar=("LANE", "COMPARE", "NET"))
    parser.add_argument("--complement", action="store_true")
    args = parser.parse_args()

    start = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    library, paths = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    registers = read_registers(args.registers)
    parsed = time.time()
    print(f"eco_taps: {len(library)} cells from {len(paths)} Liberty files, {len(netlist.cells)} instances, "
          f"cut at {', '.join(sorted(netlist.cut))}")
    if args.prove:
        sys.exit(prove_one(args, netlist, library, registers, out))

    # Screen the cones
    patterns = make_patterns(args.patterns, args.seed)
    generator = random.Random(args.seed + 1)
    mask = (1 << len(patterns)) - 1
    candidates = []
    lane_inputs = {}
    for lane in range(LANES):
        lane_inputs[lane] = channel_inputs(lane, netlist, registers)
        order, leaves = netlist.cone(lane_inputs[lane], library)
        values = simulate(netlist, library, order, leaves, lane, patterns, registers, generator)

        # The channel inputs are checked against the RTL first, so that a wrong register map shows
        # as a failure of its own and not as compares without a net.
        for k, net in enumerate(lane_inputs[lane]):
            ch, bit = divmod(k, TEXEL_BITS)
            expected = pack([rtl_channel(pattern["lanes"][lane], ch) >> bit & 1 for pattern in patterns])
            if values[net] != expected:
                fail(f"lane {lane} channel[{k}] input {net} differs from the RTL on "
                     f"{bin(values[net] ^ expected).count('1')} patterns", out)

        targets = {}
        for compare in COMPARES + CLIPS:
            vector = pack([rtl_compare(pattern["lanes"][lane], compare) for pattern in patterns])
            targets[vector] = (compare, False)
            targets[vector ^ mask] = (compare, True)
        free = len([leaf for leaf in leaves if leaf not in leaf_map(lane, netlist, registers)])
        found = [(lane, *targets[values[net]], net) for net in order if values[net] in targets]
        candidates += found
        print(f"eco_taps: lane {lane} cone of {len(order)} cells and {len(leaves)} free nets "
              f"({free} outside the compare registers), {len(found)} candidates")
    screened = time.time()

    # Prove the candidates
    miters = out / "miters"
    miters.mkdir(exist_ok=True)
    for stale in miters.glob("*.smt2"):
        stale.unlink()
    jobs = []
    for index, (lane, compare, complement, net) in enumerate(candidates):
        path = miters / f"{index:04d}_lane{lane}_{compare.replace('[', '').replace(']', '')}.smt2"
        write_miter(path, netlist, library, lane, compare, net, complement, registers)
        jobs.append(path)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda path: run_z3(path, args.timeout)[0], jobs))
    proved = time.time()

    # Table and verdict
    header = ["lane", "compare", "net", "polarity", "driver", "cell", "fanout", "drives_mux", "mux_cells"]
    rows = []
    unproved = []
    for (lane, compare, complement, net), result, path in zip(candidates, results, jobs):
        if result == "unsat":
            rows.append(tap_row(netlist, lane_inputs[lane], lane, compare, net, complement))
        else:
            unproved.append(f"{path.name} {net} {result}")
    rows.sort(key=lambda row: (int(row[0]), (COMPARES + CLIPS).index(row[1]), row[7] != "yes", row[2]))
    table = "\n".join("\t".join(row) for row in [header] + rows) + "\n"
    (out / "taps.tsv").write_text(table)
    print(table, end="")
    for line in unproved:
        print(f"eco_taps: candidate not proved: {line}")

    # The flag needs, for each channel, either a net of its clip or nets of both compares
    proved_pairs = {(int(row[0]), row[1]) for row in rows}
    missing = [f"lane {lane} {compare}" for lane in range(LANES) for compare in COMPARES
               if (lane, compare) not in proved_pairs]
    uncovered = [f"lane {lane} channel {ch}" for lane in range(LANES) for ch in range(3)
                 if (lane, CLIPS[ch]) not in proved_pairs
                 and not {(lane, COMPARES[ch]), (lane, COMPARES[3 + ch])} <= proved_pairs]
    print(f"eco_taps: read the netlist and Liberty in {parsed - start:.1f} s, "
          f"screened {args.patterns} patterns in {screened - parsed:.1f} s, "
          f"proved {len(rows)} of {len(candidates)} candidates in {proved - screened:.1f} s")
    total = LANES * len(COMPARES)
    clipped = len({pair for pair in proved_pairs if pair[1] in CLIPS})
    print(f"eco_taps: {total - len(missing)} of {total} strict compares and {clipped} of {LANES * len(CLIPS)} "
          f"channel clips have a proved net")
    if missing:
        print(f"eco_taps: no net for {', '.join(missing)}")
    if uncovered:
        fail(f"no proved net for the clip of {', '.join(uncovered)}, nor for both of its compares", out)
    line = (f"eco_taps: pass, every channel of the {LANES} lanes has a proved net for its clip "
            f"or for both compares ({total - len(missing)} of {total} compares, {clipped} clips)")
    print(line)
    (out / "verdict.txt").write_text(line + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_four_state.py  four-state reset run on the RTL and a netlist
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import subprocess
import sys

TESTBENCH = pathlib.Path(__file__).with_name("reset_four_state_tb.sv")

# output pin that shows the state of each kind of flip-flop
STATE_PINS = ((re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN)"), "QN"), (re.compile(r"^(DFFHQ|DFFLQ)x"), "Q"))


def escaped(name):
    """A netlist instance name as a Verilog identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def register_pins(names, netlist_text):
    """{name: state pin path} of the named flip-flops of the netlist, and the misses."""
    pins = {}
    misses = []
    for name in names:
        found = re.search(r"^\s*(\S+)\s+" + re.escape(escaped(name)) + r"\s*\(", netlist_text, re.M)
        if not found:
            misses.append(f"register {name} is not in the netlist")
            continue
        pin = next((pin for pattern, pin in STATE_PINS if pattern.match(found.group(1))), None)
        if pin is None:
            misses.append(f"register {name} is a {found.group(1)}, which is no flip-flop")
            continue
        pins[name] = f"reset_four_state_tb.dut.{escaped(name)}.{pin}"
    return pins, misses


def registers_module(path, pins):
    """The module through which the testbench reads the registers."""
    lines = ["// Registers that must be known after reset, written by the reset check.",
             "module reset_four_state_registers;",
             f"  localparam int COUNT = {len(pins)};",
             "  wire [COUNT:0] state = {" + ", ".join(["1'b0"] + list(pins.values())) + "};",
             "  task automatic report();"]
    lines += [f'    $display("RESET register %s %b", "{name}", {pin});' for name, pin in pins.items()]
    lines += ["  endtask", "endmodule", ""]
    path.write_text("\n".join(lines))
    return path


def used_spare_flops(path):
    """Used spares with a clock pin, from a spare use record."""
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or not all("=" in word for word in words[2:]):
            raise SystemExit(f"reset_four_state: FAIL, {path} has a line that is no used spare: {line}")
        if any(word.startswith("CLK=") for word in words[2:]):
            names.append(words[0])
    return names


def simulate(name, command, files, out, timeout):
    """(samples, unknown, registers) of one run, or an error message."""
    command = command.format(top="reset_four_state_tb", files=" ".join(str(f) for f in files))
    try:
        run = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        return f"{name}: the simulator did not finish within {timeout} s"
    (out / f"{name}.log").write_text(f"{command}\n{log}")
    if run.returncode != 0:
        return f"{name}: the simulator exited with {run.returncode}; see {out / name}.log"
    found = re.findall(r"^RESET samples (\d+) unknown (\d+) ", log, re.M)
    if len(found) != 1 or int(found[0][0]) == 0:
        return f"{name}: no result line; see {out / name}.log"
    counted = re.findall(r"^RESET registers (\d+) unknown in (\d+) samples", log, re.M)
    if len(counted) != 1:
        return f"{name}: no register line; see {out / name}.log"
    values = dict(re.findall(r"^RESET register (\S+) (\S+)$", log, re.M))
    return int(found[0][0]), int(found[0][1]), (int(counted[0][1]), values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--result-bits", type=int, required=True, help="width of res_data")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--rtl-command", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--netlist-command", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--register", action="append", default=[],
                        help="instance of the netlist that must be known after reset")
    parser.add_argument("--spare-use-record", help="record of the used spares, whose flip-flops are such registers")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = pathlib.Path(args.models).read_text().split()
    design = json.loads(pathlib.Path(args.design).read_text())
    rtl = design["files"]
    level = out / "level.sv"
    level.write_text(f"`define SAMPLER_LEVEL {design['top']}\n`define SAMPLER_RESULT_BITS {args.result_bits}\n")
    netlist = pathlib.Path(args.netlist)

    # Registers are named in the netlist alone, so the RTL run reads none.
    names = list(dict.fromkeys(args.register + (used_spare_flops(args.spare_use_record)
                                                if args.spare_use_record else [])))
    pins, misses = register_pins(names, netlist.read_text() if netlist.is_file() else "")
    if args.spare_use_record and not names:
        misses.append(f"{args.spare_use_record} lists no used flip-flop")

    # A result word narrower than the port would leave bits unjudged.
    if netlist.is_file():
        port = re.search(r"\boutput\s+\[(\d+):0\]\s+res_data\b", netlist.read_text())
        if not port or int(port.group(1)) + 1 != args.result_bits:
            misses.append(f"res_data of {netlist} is not {args.result_bits} bits wide")

    # The RTL instantiates the kit's clock gate and the macros, so both
    # runs take the cell and macro models.
    empty = registers_module(out / "registers_rtl.sv", {})
    runs = {"rtl": (args.rtl_command, models + args.macro + rtl + [empty, level, TESTBENCH])}
    if netlist.is_file() and not misses:
        listed = registers_module(out / "registers_netlist.sv", pins)
        runs["netlist"] = (args.netlist_command, models + args.macro + [netlist, listed, level, TESTBENCH])

    results = {name: simulate(name, command, files, out, args.timeout) for name, (command, files) in runs.items()}
    errors = [result for result in results.values() if isinstance(result, str)] + misses
    unknown = {name: result for name, result in results.items() if not isinstance(result, str) and result[1]}
    figure = ", ".join(f"{name} {result[1]} unknown in {result[0]} samples"
                       for name, result in results.items() if not isinstance(result, str))
    if not netlist.is_file():
        errors.append(f"no netlist {netlist}")

    # each named register known in every sample after reset, and at the end
    result = results.get("netlist")
    if pins and not isinstance(result, str) and result is not None:
        unknown_samples, values = result[2]
        unknown_registers = [name for name in pins if values.get(name) not in ("0", "1")]
        if unknown_samples or unknown_registers:
            errors.append(f"{unknown_samples} samples after reset with an unknown register; unknown at the end: "
                          + (", ".join(f"{name} {values.get(name, 'unread')}" for name in unknown_registers)
                             or "none"))
        figure += ", registers at the end: " + ", ".join(f"{name} {values.get(name)}" for name in pins)

    if errors or unknown:
        line = f"reset_four_state: FAIL, {'; '.join(errors + [figure])}"
    else:
        line = f"reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill edge of the reset; {figure}"
    print(line)
    (out / "verdict.txt").write_text(line + "\n")
    sys.exit(1 if errors or unknown else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py  scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

TESTBENCH = pathlib.Path(__file__).with_name("scan_shift_tb.sv")


def fail(message, out=None):
    line = f"scan_shift: FAIL, {message}"
    print(line)
    if out:
        pathlib.Path(out, "verdict.txt").write_text(line + "\n")
    sys.exit(1)


def read_chains(path):
    """{chain: (length, inverted)} from the stitch report of the layout."""
    if not path.is_file():
        fail(f"no chain report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "clock", "length", "scan_out"]:
        fail(f"{path} does not start with the expected header")
    chains = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("true", "inverted"):
            fail(f"cannot read the line '{line}' of {path}")
        chains[int(fields[0])] = (int(fields[2]), fields[3] == "inverted")
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path} does not number its chains from 0 without gaps")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", help="simulator command with {top} and {files}")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}", out)
    chains = read_chains(pathlib.Path(args.chains))

    lengths = [chains[c][0] for c in sorted(chains)]
    inverted = [int(chains[c][1]) for c in sorted(chains)]
    package = out / "scan_chains.sv"
    package.write_text(
        "package scan_chains;\n"
        f"  localparam int CHAINS     = {len(lengths)};\n"
        f"  localparam int MAX_LENGTH = {max(lengths)};\n"
        f"  localparam int LENGTH   [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n"
        "endpackage\n")

    models = pathlib.Path(args.models).read_text().split()
    level = out / "level.sv"
    level.write_text(f"`define SAMPLER_LEVEL {args.top}\n")
    files = models + args.macro + [str(netlist), str(package), str(level), str(TESTBENCH)]
    command = args.command.format(top="scan_shift_tb", files=" ".join(files)) + f" +seed={args.seed}"
    try:
        run = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=args.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        fail(f"the simulator did not finish within {args.timeout} s", out)
    (out / "simulation.log").write_text(f"{command}\n{log}")
    if run.returncode != 0:
        fail(f"the simulator exited with {run.returncode}; see {out / 'simulation.log'}", out)

    results = {int(c): (int(n), int(k), int(e)) for c, n, k, e in
               re.findall(r"^SHIFT chain (\d+) length (\d+) checked (\d+) errors (\d+)$", log, re.M)}
    if sorted(results) != sorted(chains):
        fail(f"the simulation reported {len(results)} of {len(chains)} chains; see {out / 'simulation.log'}", out)

    bad = [c for c, (length, checked, errors) in results.items() if errors or checked < length]
    bits = sum(checked for _, checked, _ in results.values())
    figure = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{bits} bits shifted out at 100 MHz")
    if bad:
        detail = ", ".join(f"chain {c} {results[c][2]} errors" for c in sorted(bad))
        fail(f"{detail}; {figure}", out)
    line = f"scan_shift: pass, {figure}, every bit with the chain's length and polarity"
    print(line)
    (out / "verdict.txt").write_text(line + "\n")


if __name__ == "__main__":
    main()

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


def simulate(name, command, files, out, timeout):
    """(samples, unknown) of one run, or an error message."""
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
    return int(found[0][0]), int(found[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--rtl-command", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--netlist-command", required=True, help="simulator command with {top} and {files}")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = pathlib.Path(args.models).read_text().split()
    rtl = json.loads(pathlib.Path(args.design).read_text())["files"]
    netlist = pathlib.Path(args.netlist)

    # The RTL instantiates the kit's clock gate and the macros, so both
    # runs take the cell and macro models.
    runs = {"rtl": (args.rtl_command, models + args.macro + rtl + [TESTBENCH])}
    if netlist.is_file():
        runs["netlist"] = (args.netlist_command, models + args.macro + [netlist, TESTBENCH])

    results = {name: simulate(name, command, files, out, args.timeout) for name, (command, files) in runs.items()}
    errors = [result for result in results.values() if isinstance(result, str)]
    unknown = {name: result for name, result in results.items() if not isinstance(result, str) and result[1]}
    figure = ", ".join(f"{name} {result[1]} unknown in {result[0]} samples"
                       for name, result in results.items() if not isinstance(result, str))
    if not netlist.is_file():
        errors.append(f"no netlist {netlist}")

    if errors or unknown:
        line = f"reset_four_state: FAIL, {'; '.join(errors + [figure])}"
    else:
        line = f"reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill edge of the reset; {figure}"
    print(line)
    (out / "verdict.txt").write_text(line + "\n")
    sys.exit(1 if errors or unknown else 0)


if __name__ == "__main__":
    main()

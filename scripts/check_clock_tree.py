#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_tree.py  clock slew and skew at every corner and mode
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MEASURE = pathlib.Path(__file__).with_name("check_clock_tree.tcl")


def find_spef(folders, corner, layout):
    """The newest extraction for the corner made after the layout, or None."""
    spefs = [spef for folder in folders for spef in pathlib.Path(folder).glob("*.spef")]
    spefs = [spef for spef in spefs if spef.stat().st_mtime >= layout.stat().st_mtime]
    named = [spef for spef in spefs if corner.lower() in spef.stem.lower().split("_")]
    if spefs and not named:
        raise SystemExit(f"clock_tree: FAIL, no {corner} SPEF among {', '.join(s.name for s in spefs)}")
    return max(named, key=lambda spef: spef.stat().st_mtime) if named else None


def measure(command, mode, sdc, corner, spef, args):
    out = pathlib.Path(args.out) / f"{mode}_{corner}"
    env = dict(os.environ,
               PLATFORM_DIR=args.platform, KIT_DIR=args.kit, CHECK_DEF=args.def_file,
               CHECK_SDC=sdc, CHECK_SPEF=str(spef or ""), CHECK_CORNER=corner,
               CHECK_MODE=mode, CHECK_OUT=f"{out}.txt")
    try:
        run = subprocess.run(command + [str(MEASURE)], env=env, capture_output=True, text=True,
                             timeout=args.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        run, log = None, f"timed out after {args.timeout} s\n"
    pathlib.Path(f"{out}.log").write_text(log)

    verdict = re.findall(rf"^clock_tree {mode} {corner}: (pass|FAIL), (.*)$", log, re.M)
    figures = re.findall(r"^figures (.*)$", log, re.M)
    passed = run is not None and run.returncode == 0 and verdict and verdict[-1][0] == "pass"
    if not verdict:
        verdict = [("FAIL", "no verdict; see " + f"{out}.log")]
    values = dict(item.split("=", 1) for item in figures[-1].split()) if figures else {}
    return mode, corner, passed, verdict[-1][1], values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--spef-dir", action="append", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--require-spef", action="store_true",
                        help="fail where a corner has no extraction newer than the layout")
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    layout = pathlib.Path(args.def_file)
    if not layout.is_file():
        raise SystemExit(f"clock_tree: FAIL, no layout {layout}")
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)

    spefs = {corner: find_spef(args.spef_dir, corner, layout) for corner in CORNERS}
    missing = [corner for corner, spef in spefs.items() if spef is None]
    if args.require_spef and missing:
        raise SystemExit(f"clock_tree: FAIL, no {', '.join(missing)} extraction newer than {layout}")
    cases = []
    for item in args.mode:
        mode, sdc = item.split("=", 1)
        cases += [(mode, sdc, corner) for corner in CORNERS]

    # One session a case, each on one thread, since a session holds one
    # corner and one mode only.
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: measure(args.command, *case, spefs[case[2]], args), cases))

    for mode, corner, passed, message, _ in results:
        print(f"  {mode:<6} {corner}  {'pass' if passed else 'FAIL'}  {message}")

    failed = [result for result in results if not result[2]]
    measured = [result for result in results if result[4]]

    parasitics = "extracted" if all(spefs.values()) else "estimated from placement"
    figure = ""
    if measured:
        slew = max(measured, key=lambda r: float(r[4]["worst_slew_ps"]))
        offset = max(measured, key=lambda r: float(r[4]["worst_port_offset_ps"]))
        figure = (f"worst clock slew {slew[4]['worst_slew_ps']} ps ({slew[0]} {slew[1]}), "
                  f"port registers within {offset[4]['worst_port_offset_ps']} ps of the mean ({offset[0]} {offset[1]})")
        for clock in ("clk_core", "clk_fill"):
            slow = [r[4] for r in measured if r[0] == "func" and r[1] == "SS"]
            if slow and f"{clock}_skew_ps" in slow[0]:
                figure += (f", {clock} skew {slow[0][clock + '_skew_ps']} ps and latency "
                           f"{slow[0][clock + '_latency_ps']} ps at SS")
    verdict = "FAIL" if failed else "pass"
    line = f"clock_tree: {verdict}, {figure}; {len(results) - len(failed)} of {len(results)} cases pass, parasitics {parasitics}"
    print(line)
    pathlib.Path(args.out, "verdict.txt").write_text(line + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

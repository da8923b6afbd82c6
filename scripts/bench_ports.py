#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_ports.py  port traces of testbench versions compared
# ----------------------------------------------------------------------

import argparse
import difflib
import io
import json
import pathlib
import re
import subprocess
import sys
import tarfile

TRACE_TAG = "PORT "

# Messages of the simulator itself, which are not the testbench's transcript
TOOL_LINE = re.compile(r"^\S+:\d+: (warning|error|note)\b")

# The kit's behavioural SRAM models OR a write into the old word. The
# copies used here store the written word, as the macros do, because a
# table rewrite would otherwise fail the testbench's own checks.
OR_WRITE    = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
PLAIN_WRITE = "mem[addr_in] <= (wd_in);"


def fail(message):
    print(f"bench_ports: FAIL, {message}")
    sys.exit(1)


def git(*arguments, binary=False):
    run = subprocess.run(["git", *arguments], capture_output=True)
    if run.returncode != 0:
        fail(f"git {' '.join(arguments)}: {run.stderr.decode().strip()}")
    return run.stdout if binary else run.stdout.decode().strip()


def source_tree(version, out, design):
    """(name, folder) of a commit extracted by git, or of a folder as it is."""
    folder = pathlib.Path(version)
    if folder.is_dir():
        name = folder.name
    else:
        name = git("rev-parse", "--short=7", f"{version}^{{commit}}")
        folder = out / "src" / name
        if not folder.is_dir():
            archive = git("archive", "--format=tar", name, "rtl", "tb", "tests", design, binary=True)
            folder.mkdir(parents=True)
            with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
                tar.extractall(folder, filter="data")
    if not (folder / design).is_file():
        fail(f"{version} has no {design}")
    return name, folder.resolve()


def macro_models(paths, out):
    models = []
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = OR_WRITE.sub(PLAIN_WRITE, text)
        if PLAIN_WRITE not in text:
            fail(f"{path} has no write of the form '{PLAIN_WRITE}' once its OR write is taken out")
        model = out / "models" / pathlib.Path(path).name
        model.parent.mkdir(parents=True, exist_ok=True)
        model.write_text(text)
        models.append(model)
    return models


def run_bench(name, folder, rtl, design, command, models, trace, out, timeout):
    """Runs every plusargs entry of the bench in folder on the RTL; returns their records."""
    bench = json.loads((folder / design).read_text())["bench"]
    rtl_design = json.loads((rtl / design).read_text())
    period = rtl_design["clocks"][0]["period_ns"]

    # The level define is written as a source file ahead of the testbench
    runs_dir = out / "runs" / name
    runs_dir.mkdir(parents=True, exist_ok=True)
    defines = runs_dir / "defines.sv"
    defines.write_text("".join(f"`define {key} {value}\n" for key, value in (bench.get("defines") or {}).items()))

    files = list(models) + list(sorted((rtl / "tb" / "models").glob("*.v")))
    files += [rtl / path for path in rtl_design["files"]]
    files += [defines] + [folder / path for path in bench["files"]] + [trace]
    records = []
    for index, plusargs in enumerate(bench["plusargs"], 1):
        arguments = [str(path) for path in files] + plusargs.split() + [f"+period_ns={period}"]
        line = command.format(top=bench["top"], files=" ".join(arguments))
        try:
            run = subprocess.run(line, shell=True, cwd=folder, capture_output=True, text=True, timeout=timeout)
            output, status = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            output, status = f"no end within {timeout} s\n", -1
        lines = output.splitlines()
        edges = [text[len(TRACE_TAG):] for text in lines if text.startswith(TRACE_TAG)]
        transcript = [text for text in lines if not text.startswith(TRACE_TAG) and not TOOL_LINE.match(text)]
        trace_path = runs_dir / f"run{index:02}.trace"
        trace_path.write_text("".join(edge + "\n" for edge in edges))
        (runs_dir / f"run{index:02}.log").write_text(line + "\n" + "".join(text + "\n" for text in lines
                                                                             if not text.startswith(TRACE_TAG)))
        passed = status == 0 and transcript and transcript[-1] == "BENCH PASS" and \
            not any("BENCH FAIL" in text for text in transcript)
        records.append({"plusargs": plusargs, "trace": trace_path, "transcript": transcript, "passed": passed})
        print(f"  {name} run{index:02} {'pass' if passed else 'FAIL'} {len(edges):7} edges  {plusargs}")
    return records


# Fields of a trace line: time, edge, resets, req_valid, req_data, fill_valid,
# fill_addr, fill_data, fill_ready, res_valid, res_data, scan_en, scan_in, scan_out
TIME, EDGE, RESETS, REQ_VALID, REQ_DATA, FILL_VALID, FILL_ADDR, FILL_DATA, FILL_READY, RES_VALID, RES_DATA = range(11)


def qualified(edge):
    """Edge values without the time, req_data blank while req_valid is low, and the fill words while fill_valid is."""
    words = edge.split(" ")
    if words[REQ_VALID] == "0":
        words[REQ_DATA] = "-"
    if words[FILL_VALID] == "0":
        words[FILL_ADDR] = words[FILL_DATA] = "-"
    return " ".join(words[EDGE:])


def transfers(edges):
    """Words that each port group moves, in order, from the values that hold between two sampling edges.

    The testbench drives its inputs just after a rising edge, so the
    values at a falling edge are those that the next rising edge takes.
    """
    groups = {"requests": [], "results": [], "fill words": [], "resets": []}
    held, core_edges = None, 0
    for edge in edges:
        words = edge.split(" ")
        if words[EDGE] == "core-":
            core_edges += 1
            if words[REQ_VALID] == "1":
                groups["requests"].append(words[REQ_DATA])
            if words[RES_VALID] == "1":
                groups["results"].append(words[RES_DATA])
        if words[EDGE] == "fill-" and words[FILL_VALID] == "1" and words[FILL_READY] == "1":
            groups["fill words"].append(f"{words[FILL_ADDR]} {words[FILL_DATA]}")
        if words[RESETS] != held:
            groups["resets"].append(f"{words[RESETS]} after {core_edges} core cycles")
            held, core_edges = words[RESETS], 0
    return groups


def hunks(first, second, folder):
    """Normal diff hunks (kind, first lines, second lines) of two lists of lines, and the diff text."""
    paths = []
    for number, side in enumerate((first, second)):
        path = folder / f"values{number}.txt"
        path.write_text("".join(line + "\n" for line in side))
        paths.append(path)
    run = subprocess.run(["diff", str(paths[0]), str(paths[1])], capture_output=True, text=True)
    for path in paths:
        path.unlink()
    if run.returncode > 1:
        fail(f"diff in {folder}: {run.stderr.strip()}")
    found = []
    for text in run.stdout.splitlines():
        header = re.fullmatch(r"(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?", text)
        if header:
            a1, a2, kind, b1, b2 = header.groups()
            found.append((kind, (int(a1), int(a2 or a1)), (int(b1), int(b2 or b1))))
    return found, run.stdout


def time_of(edge):
    return int(edge.split(" ", 1)[0])


def ns(edge):
    return f"{time_of(edge) / 10000:.4f} ns"


def stretch(a, b, start_a, start_b, stop_a, unit):
    """Items start_a to stop_a of the first list, equal to the second's from start_b, with their time shift."""
    text = f"{unit} {start_a:,} to {stop_a:,} equal"
    if unit != "edges":
        return text
    offsets = {time_of(b[start_b - 1 + i]) - time_of(a[start_a - 1 + i]) for i in range(stop_a - start_a + 1)}
    if offsets == {0}:
        return text + " at the same times"
    if len(offsets) == 1:
        return text + f", each {min(offsets) / 10000:.4f} ns later"
    return text + f", {min(offsets) / 10000:.4f} to {max(offsets) / 10000:.4f} ns later"


def describe(a, b, a_values, b_values, folder, unit):
    """How list b follows from list a, whether b only inserts items, and the diff of their values."""
    if a_values == b_values:
        return (f"identical, {len(a):,} {unit}" if unit != "edges" or a == b else
                stretch(a, b, 1, 1, len(a), unit)), True, ""
    found, text = hunks(a_values, b_values, folder)
    if len(found) > 6:
        first, last = found[0], found[-1]
        stop = first[1][0] if first[0] == "a" else first[1][0] - 1
        after = last[1][1] + 1
        counts = {kind: sum(a2 - a1 + 1 if kind != "a" else b2 - b1 + 1 for k, (a1, a2), (b1, b2) in found if k == kind)
                  for kind in "acd"}
        parts = [stretch(a, b, 1, 1, stop, unit)] if stop >= 1 else []
        parts.append(f"{len(found)} differing stretches from {unit[:-1]} {first[1][0]:,} to {last[1][1]:,}, "
                     f"{counts['a']:,} inserted, {counts['c']:,} replaced, {counts['d']:,} left out")
        if after <= len(a):
            parts.append(stretch(a, b, after, after + last[2][1] - last[1][1], len(a), unit))
        return "; ".join(parts), all(kind == "a" for kind, _, _ in found), text
    parts = []
    start_a = start_b = 1
    for kind, (a1, a2), (b1, b2) in found:
        stop_a = a1 if kind == "a" else a1 - 1
        if stop_a >= start_a:
            parts.append(stretch(a, b, start_a, start_b, stop_a, unit))
        timing = f" ({ns(b[b1 - 1])} to {ns(b[b2 - 1])})" if unit == "edges" else ""
        if kind == "a":
            parts.append(f"{b2 - b1 + 1:,} {unit} inserted after {a1:,} of {len(a):,}{timing}")
            start_a, start_b = a1 + 1, b2 + 1
        elif kind == "d":
            parts.append(f"{unit} {a1:,} to {a2:,} left out")
            start_a, start_b = a2 + 1, b1 + 1
        else:
            parts.append(f"{unit} {a1:,} to {a2:,} replaced by {b2 - b1 + 1:,} others{timing}")
            start_a, start_b = a2 + 1, b2 + 1
    if start_a <= len(a):
        parts.append(stretch(a, b, start_a, start_b, len(a), unit))
    return "; ".join(parts), all(kind == "a" for kind, _, _ in found), text


def compare(benches, records, out):
    """Each bench against the one before it, run by run; returns the runs that do more than insert words."""
    changed = 0
    lines = []
    versions = list(zip(benches, records))
    for (first_name, first_runs), (second_name, second_runs) in zip(versions, versions[1:]):
        folder = out / "compare" / f"{first_name}-{second_name}"
        folder.mkdir(parents=True, exist_ok=True)
        lines.append(f"{second_name} against {first_name}")
        if len(first_runs) != len(second_runs):
            lines.append(f"  {len(first_runs)} runs against {len(second_runs)}")
            changed += 1
        for index, (first, second) in enumerate(zip(first_runs, second_runs), 1):
            a = first["trace"].read_text().splitlines()
            b = second["trace"].read_text().splitlines()
            transcript = "transcript equal" if first["transcript"] == second["transcript"] else "transcript differs"
            (folder / f"run{index:02}.transcript.diff").write_text("\n".join(difflib.unified_diff(
                first["transcript"], second["transcript"], first_name, second_name, lineterm="", n=1)) + "\n")
            plusargs = first["plusargs"] if first["plusargs"] == second["plusargs"] else \
                f"{first['plusargs']} -> {second['plusargs']}"
            lines.append(f"  run{index:02}  {transcript}  # {plusargs}")
            if a == b:
                lines.append(f"         every port at every edge: identical, {len(a):,} edges")
                continue
            same = next(i for i, (x, y) in enumerate(zip(a + [None], b + [None])) if x != y)
            lines.append(f"         every port at every edge: equal at the same times up to edge {same:,} "
                         f"of {len(a):,}; after it {len(b) - same:,} edges against {len(a) - same:,}")
            _, text = hunks([edge.split(" ", 1)[1] for edge in a], [edge.split(" ", 1)[1] for edge in b], folder)
            (folder / f"run{index:02}.diff").write_text(text)

            # What each port group moved decides whether cases were only added
            run_inserts_only = True
            groups_a, groups_b = transfers(a), transfers(b)
            for group in groups_a:
                sentence, inserted_only, text = describe(groups_a[group], groups_b[group], groups_a[group],
                                                         groups_b[group], folder, "words")
                (folder / f"run{index:02}.{group.replace(' ', '_')}.diff").write_text(text)
                lines.append(f"         {group}: {sentence}")
                run_inserts_only = run_inserts_only and inserted_only
            changed += not run_inserts_only

            # Unqualified words carry random idle draws, and the two clocks
            # interleave anew once the core edges shift, so the edges are
            # compared by clock with those words blanked.
            for clock in ("core", "fill"):
                side_a = [edge for edge in a if edge.split(" ", 2)[1].startswith(clock)]
                side_b = [edge for edge in b if edge.split(" ", 2)[1].startswith(clock)]
                sentence, _, text = describe(side_a, side_b, [qualified(edge) for edge in side_a],
                                             [qualified(edge) for edge in side_b], folder, "edges")
                (folder / f"run{index:02}.{clock}.diff").write_text(text)
                lines.append(f"         qualified values at {clock} edges: {sentence}")
    return changed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--rtl", required=True, help="commit whose RTL every bench runs on")
    parser.add_argument("--bench", action="append", required=True,
                        help="commit or source folder of a testbench version, oldest first")
    parser.add_argument("--design", default="design.json", help="design file, the same path in every version")
    parser.add_argument("--trace", required=True, help="module that prints the ports at every clock edge")
    parser.add_argument("--macro", action="append", default=[], help="macro model of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    trace = pathlib.Path(args.trace).resolve()
    _, rtl = source_tree(args.rtl, out, args.design)
    models = macro_models(args.macro, out)

    names, records = [], []
    for version in args.bench:
        name, folder = source_tree(version, out, args.design)
        names.append(name)
        records.append(run_bench(name, folder, rtl, args.design, args.command, models, trace, out, args.timeout))

    failed = [f"{name} run{index:02}" for name, runs in zip(names, records)
              for index, run in enumerate(runs, 1) if not run["passed"]]
    changed, lines = compare(names, records, out)
    summary = out / "summary.txt"
    summary.write_text("".join(line + "\n" for line in lines))
    print("\n".join(lines))

    runs = sum(len(runs) for runs in records)
    if failed or changed:
        print(f"bench_ports: FAIL, {len(failed)} of {runs} runs without BENCH PASS ({', '.join(failed) or 'none'}), "
              f"{changed} of {runs - len(records[0])} compared runs with port words changed beyond inserted ones; "
              f"see {summary}")
        sys.exit(1)
    print(f"bench_ports: pass, {runs} runs with BENCH PASS, each bench's port words equal to the one before it "
          f"or with words inserted only; see {summary}")


if __name__ == "__main__":
    main()

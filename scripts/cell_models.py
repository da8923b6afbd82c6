#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py  run-time cell models for netlist simulation
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FLAVOURS = ["R", "L", "SL"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("out")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cell_models: expected the five RVT model files in {platform}, found {len(sources)}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit models only the RVT cells. The LVT and SLVT cells have the
    # same function, so each gets a renamed copy, and the primitives the
    # sequential cells share are kept once, ahead of every cell.
    primitives = []
    files = []
    for source in sources:
        text = source.read_text()
        primitives += PRIMITIVE.findall(text)
        cells = PRIMITIVE.sub("", text)
        for flavour in FLAVOURS:
            target = out / f"{source.stem}_{flavour}VT.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
            files.append(target)
    if not primitives:
        sys.exit(f"cell_models: no primitives in {platform}")
    (out / "primitives.v").write_text("".join(dict.fromkeys(primitives)))

    # Tap, fill and decap cells have no function and no model.
    physical = []
    for flavour in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        for name, kind in re.findall(r"^MACRO (\S+)\s*\n\s*CLASS CORE (SPACER|WELLTAP)", lef.read_text(), re.M):
            physical.append(f"module {name};\nendmodule\n")
    if not physical:
        sys.exit(f"cell_models: no tap or fill cells in the LEF of {platform}")
    (out / "physical_cells.v").write_text("".join(physical))

    listing = [out / "primitives.v"] + files + [out / "physical_cells.v"]
    (out / "models.f").write_text("".join(f"{path.resolve()}\n" for path in listing))
    print(f"cell_models: {len(files)} model files and {len(physical)} empty physical cells in {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+([\w$]+)\s*\(.*?^endmodule\s*$", re.M | re.S)
FLAVOURS = ("LVT", "RVT", "SLVT")


def cells_of(netlist):
    text = netlist.read_text()
    body = text[text.find(";") + 1:]
    return {name for name in INSTANCE.findall(body) if name not in ("module", "input", "output", "wire", "assign")}


def main():
    parser = argparse.ArgumentParser(description="write simulation models of the kit cells that gate netlists use")
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path, help="Liberty folder of the platform copy")
    parser.add_argument("--model", action="append", default=[], type=pathlib.Path,
                        help="a hand-written model, for cells that Liberty gives no function")
    parser.add_argument("--skip", action="append", default=[], help="a cell with a model of its own, such as a macro")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used |= cells_of(netlist)
    used -= set(args.skip)

    # the slow corner, as synthesis reads it; every flavour, since the placed netlist mixes them
    libraries = sorted(path for flavour in FLAVOURS
                       for path in args.lib_dir.glob(f"asap7sc7p5t_*_{flavour}_SS_*.lib*")
                       if "FAKE" not in path.name)
    if not libraries:
        sys.exit(f"error: no slow-corner Liberty in {args.lib_dir}")

    # cells without a function (the clock gate's state table) are left out here and come from --model
    with tempfile.TemporaryDirectory() as scratch:
        generated = pathlib.Path(scratch) / "cells.v"
        commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
        result = subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {generated}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode:
            sys.exit(f"error: Liberty could not be read\n{result.stdout[-2000:]}")
        modules = {match[1]: match[0] for match in MODULE.finditer(generated.read_text())}

    for path in args.model:
        for match in MODULE.finditer(path.read_text()):
            modules[match[1]] = match[0]

    # taps and fillers have no Liberty and no signal pin, so an empty module stands for each
    for name in used - modules.keys():
        if re.match(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", name):
            modules[name] = f"module {name} ();\nendmodule\n"

    missing = sorted(used - modules.keys())
    if missing:
        sys.exit(f"error: no model for {len(missing)} cells: {', '.join(missing)}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(modules[name] for name in sorted(used)) + "\n")
    print(f"cell models: {len(used)} cells from {len(libraries)} Liberty files and {len(args.model)} own models")


if __name__ == "__main__":
    main()

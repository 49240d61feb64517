#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUP = re.compile(r"^spare_(x\d+_y\d+)_")
REVISION = re.compile(r"^u_apb_regs\.g_metal_revision\[(\d+)\]\.u_tie\.u_tie_(high|low)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_connections(path):
    """Instances that a metal change's connection list names, each with its lines."""
    named = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4 or words[0] == "disconnect" and len(words) == 3:
            named.setdefault(words[1], []).append(" ".join(words[:1] + words[2:]))
        else:
            raise ValueError(f"{path}:{number}: expected 'connect INSTANCE PIN NET' or 'disconnect INSTANCE PIN'")
    return named


def read_layout(path):
    """Spare and revision cells with their places, and the cells wired to the revision bit nets."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name = name.replace("\\", "")
        if GROUP.match(name) or REVISION.match(name):
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
    wired = set()
    for pins in re.findall(r"^\s*- u_apb_regs\.metal_revision\\\[\d+\\\] ([^+;]*)", text, re.M):
        wired |= {inst.replace("\\", "") for inst, _ in re.findall(r"\( (\S+) (\S+) \)", pins)}
    return components, wired


def read_functions(masters, platform):
    """Output functions from the slow-corner Liberty of each master's flavour."""
    wanted = set(masters)
    functions = {}
    flavours = {FLAVOURS[master.rsplit("_", 1)[1]] for master in wanted}
    for flavour in sorted(flavours):
        for path in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")):
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as liberty:
                text = liberty.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                master = match[1]
                if master not in wanted:
                    continue
                end = text.find("\n  cell (", match.end())
                body = text[match.end():end if end > 0 else len(text)]
                flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
                outputs = []
                for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                    if not re.search(r"direction\s*:\s*output", pin_body):
                        continue
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if not function:
                        continue
                    function = function[1]
                    if flop:
                        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop[3])[1]
                        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop[3])[1]
                        inverted = function.strip() == flop[2]
                        function = f"{'!' if inverted else ''}{state} at {clock} rising"
                    outputs.append(f"{pin} = {' '.join(function.split())}")
                functions[master] = "; ".join(outputs)
    missing = sorted(wanted - set(functions))
    if missing:
        raise ValueError(f"no Liberty function for {missing}")
    return functions


def main():
    parser = argparse.ArgumentParser(description="hand-off list of the spare cells of a DEF, with those that a "
                                                 "metal change's connection list names marked as used")
    parser.add_argument("def_file")
    parser.add_argument("--connections", help="lines of 'connect INSTANCE PIN NET' and 'disconnect INSTANCE PIN'")
    parser.add_argument("--out", help="the list, else standard output")
    arguments = parser.parse_args()

    named = read_connections(arguments.connections) if arguments.connections else {}
    components, wired = read_layout(arguments.def_file)
    spares = {name: value for name, value in components.items() if GROUP.match(name)}
    if not spares:
        raise ValueError(f"{arguments.def_file}: no spare cells")
    platform = Path(os.environ.get("PLATFORM_DIR", ROOT / "build" / "platform" / "asap7"))
    functions = read_functions({master for master, *_ in components.values()}, platform)

    def order(name):
        column, row = (int(value) for value in re.findall(r"\d+", GROUP.match(name)[1]))
        return column, row, name

    lines = [f"# spare cells of {arguments.def_file}"
             + (f", marked used where {arguments.connections} names them" if arguments.connections else ""),
             f"# {'group':7} {'instance':28} {'master':22} {'x um':>8} {'y um':>8} {'orient':6} {'state':5} function"]
    for name in sorted(spares, key=order):
        master, x, y, orient = spares[name]
        state = "used" if name in named else "tie" if master.startswith("TIE") else "free"
        lines.append(f"  {GROUP.match(name)[1]:7} {name:28} {master:22} {x:8.3f} {y:8.3f} {orient:6} {state:5} "
                     f"{functions[master]}")
    lines.append("# metal revision tie pairs: the cell wired to each bit net and its unloaded partner")
    for name in sorted((name for name in components if REVISION.match(name)), key=lambda name: REVISION.match(name).groups()):
        master, x, y, orient = components[name]
        state = "used" if name in named else "wired" if name in wired else "spare"
        lines.append(f"  bit {REVISION.match(name)[1]:3} {name:49} {master:22} {x:8.3f} {y:8.3f} {orient:6} {state:5} "
                     f"{functions[master]}")
    ties = sorted(name for name in spares if spares[name][0].startswith("TIE"))
    used = sorted(name for name in named if name in components)
    others = sorted(name for name in named if name not in components)
    groups = {GROUP.match(name)[1] for name in spares}
    lines.append(f"# {len(spares) - len(ties)} spare cells and {len(ties)} tie cells in {len(groups)} groups, "
                 f"{len(used)} cells used" + (f"; {len(others)} other instances named, such as {', '.join(others[:4])}"
                                              if others else ""))
    for name in used:
        lines.append(f"#   {name}: {'; '.join(named[name])}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
        print("\n".join(lines[-1 - len(used):]))
        print(f"{arguments.out}: written")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError, AttributeError, IndexError) as error:
        print(f"spare list: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

UNITS = [
    ("u_data_array", "data array", "#d62728"),
    ("u_probe", "probe", "#ff7f0e"),
    ("u_tag_array", "tag array", "#8c564b"),
    ("u_filter", "filter", "#e377c2"),
    ("u_inflight", "in-flight table", "#9467bd"),
    ("u_stream_engine", "stream engine", "#1f77b4"),
    ("u_warp_trainer", "per-warp trainer", "#2ca02c"),
    ("u_iw_trainer", "inter-warp trainer", "#17becf"),
    ("u_intake", "intake", "#bcbd22"),
    ("u_counters", "counters", "#7f7f7f"),
    ("u_apb_regs", "APB registers", "#393b79"),
]

MACRO_NAMES = {
    "fakeram_256x64": "data",
    "fakeram7_256x256": "data",
    "fakeregfile_32x46": "tag",
    "fakeregfile_128x64": "per-warp",
    "fakeregfile_64x64": "inter-warp",
}

SPARE = re.compile(r"^spare_(x\d+_y\d+)_")
SPARE_COLOUR = "#e6007e"
USED_COLOUR = "#000000"
REVISION = re.compile(r"^u_apb_regs\.g_metal_revision\[\d+\]\.u_tie\.")
REVISION_COLOUR = "#00a000"

INTERFACES = [
    ("lsu_", "#2ca02c"),
    ("l1_", "#ff7f0e"),
    ("l2_", "#1f77b4"),
    ("apb_", "#393b79"),
    ("scan_", "#7f7f7f"),
    ("core_", "#000000"),
]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and not match.group(2).startswith(("FILLER", "DECAP")):
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            name, x, y = match.groups()
            pins.append((name.replace("\\", ""), float(x) / scale, float(y) / scale))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description="draw the floorplan of a placed or routed DEF: macros, cells and pins")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="")
    parser.add_argument("--used", help="a metal change's connection list, whose spare groups are marked")
    parser.add_argument("--used-label", default="the metal change")
    args = parser.parse_args()

    used_groups = set()
    if args.used:
        for line in open(args.used):
            words = line.split("#")[0].split()
            if words and words[0] in ("connect", "disconnect") and len(words) > 1 and SPARE.match(words[1]):
                used_groups.add(SPARE.match(words[1])[1])

    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    if not components or not pins:
        sys.exit(f"{args.def_file}: no placed components or pins")

    margin = 30
    legend = 190
    scale = (args.width - 2 * margin - legend) / die[2]
    height = int(die[3] * scale) + 2 * margin

    def px(x):
        return margin + x * scale

    def py(y):
        return height - margin - y * scale

    draw = ["stroke-width 0"]
    draw.append("fill #ffffff stroke #000000 stroke-width 1")
    draw.append(f"rectangle {px(0):.1f},{py(die[3]):.1f} {px(die[2]):.1f},{py(0):.1f}")

    # standard cells, registers coloured by unit
    draw.append("stroke none")
    counts = {}
    macros = []
    groups = {}
    revision = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"{master}: no size in the LEF files given")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master in MACRO_NAMES:
            macros.append((name, master, x, y, width, tall))
            continue
        spare = SPARE.match(name)
        if spare:
            x0, y0, x1, y1 = groups.get(spare[1], (x, y, x + width, y + tall))
            groups[spare[1]] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + tall))
            draw.append(f"fill {SPARE_COLOUR} rectangle {px(x):.2f},{py(y + tall):.2f} {px(x + width):.2f},{py(y):.2f}")
            continue
        if REVISION.match(name):
            revision += 1
            draw.append(f"fill {REVISION_COLOUR} rectangle {px(x):.2f},{py(y + tall):.2f} {px(x + width):.2f},{py(y):.2f}")
            continue
        colour = "#c8c8c8"
        for prefix, _, unit_colour in UNITS:
            if name.startswith(prefix + ".") or name.startswith(prefix + "_") or name == prefix:
                colour = unit_colour
                counts[prefix] = counts.get(prefix, 0) + 1
                break
        draw.append(f"fill {colour} rectangle {px(x):.2f},{py(y + tall):.2f} {px(x + width):.2f},{py(y):.2f}")

    # spare map: each group ringed, so that the small cells show at any width;
    # groups with cells that a metal change uses ringed in another colour
    ring = 1.5
    for group, (x0, y0, x1, y1) in groups.items():
        colour = USED_COLOUR if group in used_groups else SPARE_COLOUR
        draw.append(f"fill none stroke {colour} stroke-width 1.5")
        draw.append(f"rectangle {px(x0 - ring):.1f},{py(y1 + ring):.1f} {px(x1 + ring):.1f},{py(y0 - ring):.1f}")
    draw.append("stroke none")

    # macros outlined and named
    macro_count = {}
    for name, master, x, y, width, tall in sorted(macros):
        index = macro_count.get(master, 0)
        macro_count[master] = index + 1
        draw.append("fill #fff6d5 stroke #000000 stroke-width 1.5")
        draw.append(f"rectangle {px(x):.1f},{py(y + tall):.1f} {px(x + width):.1f},{py(y):.1f}")
        draw.append("stroke none fill #000000 font-size 11")
        draw.append(f"text {px(x) + 3:.1f},{py(y + tall) + 14:.1f} '{MACRO_NAMES[master]}'")
        draw.append(f"text {px(x) + 3:.1f},{py(y + tall) + 27:.1f} '{index}'")

    # pins, by interface
    sides = {}
    for name, x, y in pins:
        colour = "#000000"
        for prefix, interface_colour in INTERFACES:
            if name.startswith(prefix):
                colour = interface_colour
                break
        side = "west" if x <= 1 else "east" if x >= die[2] - 1 else "south" if y <= 1 else "north"
        sides.setdefault(side, set()).add(re.sub(r"_.*", "_", name))
        if side in ("west", "east"):
            x0 = px(x) - 10 if side == "west" else px(x)
            draw.append(f"stroke none fill {colour} rectangle {x0:.1f},{py(y) - 0.6:.1f} {x0 + 10:.1f},{py(y) + 0.6:.1f}")
        else:
            y0 = py(y) if side == "south" else py(y) - 10
            draw.append(f"stroke none fill {colour} rectangle {px(x) - 0.6:.1f},{y0:.1f} {px(x) + 0.6:.1f},{y0 + 10:.1f}")

    if args.title:
        draw.append(f"fill #000000 font-size 14 text {margin},20 '{args.title}'")

    # legend
    x0 = args.width - legend + 10
    y0 = margin
    draw.append("font-size 12")
    for prefix, label, colour in UNITS:
        draw.append(f"fill {colour} rectangle {x0},{y0} {x0 + 12},{y0 + 12}")
        draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} '{label} ({counts.get(prefix, 0)})'")
        y0 += 18
    draw.append(f"fill #c8c8c8 rectangle {x0},{y0} {x0 + 12},{y0 + 12}")
    draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} 'other cells'")
    y0 += 18
    if groups:
        draw.append(f"fill none stroke {SPARE_COLOUR} stroke-width 1.5 rectangle {x0},{y0} {x0 + 12},{y0 + 12} stroke none")
        draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} 'spare groups ({len(groups)})'")
        y0 += 18
    if used_groups:
        draw.append(f"fill none stroke {USED_COLOUR} stroke-width 1.5 rectangle {x0},{y0} {x0 + 12},{y0 + 12} stroke none")
        draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} '{args.used_label} ({len(used_groups)})'")
        y0 += 18
    if revision:
        draw.append(f"fill {REVISION_COLOUR} rectangle {x0},{y0} {x0 + 12},{y0 + 12}")
        draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} 'revision tie pairs'")
        y0 += 18
    y0 += 8
    draw.append(f"fill #000000 text {x0},{y0 + 11} 'registers by unit'")
    y0 += 22
    for prefix, colour in INTERFACES:
        side = " ".join(sorted(side for side, prefixes in sides.items() if prefix in prefixes))
        if side:
            draw.append(f"fill {colour} rectangle {x0},{y0 + 4} {x0 + 12},{y0 + 7}")
            draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} '{prefix} pins, {side}'")
            y0 += 18
    y0 += 8
    draw.append(f"text {x0},{y0 + 11} '{len(components) - len(macros)} cells, fill not shown'")
    draw.append(f"text {x0},{y0 + 27} '{len(macros)} macros'")
    draw.append(f"text {x0},{y0 + 43} 'die {die[2]:.2f} x {die[3]:.2f} um'")

    mvg = pathlib.Path(args.output).with_suffix(".mvg")
    mvg.write_text(f"viewbox 0 0 {args.width} {height}\nfill #ffffff rectangle 0,0 {args.width},{height}\n" + "\n".join(draw) + "\n")
    result = subprocess.run(["convert", "-font", "DejaVu-Sans", f"mvg:{mvg}", "-strip", args.output],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"convert failed: {result.stderr.strip()}")
    mvg.unlink()
    print(f"{args.output}: {len(components) - len(macros)} cells, {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw a routing congestion map from a heat map dump and the placed DEF.

The dump holds one tile a line (x0, y0, x1, y1 in um and the routing usage
in percent of capacity). Tiles are gathered into squares of --tile um, each
drawn at its highest usage, with the macros outlined over them. The usage
bands and the share of the die in each are printed.
"""

import argparse
import csv
import pathlib
import re
import subprocess
import sys

BANDS = [(0, "#ffffff"), (40, "#d8e6f5"), (60, "#8fb8e0"), (80, "#ffd24d"), (90, "#ff8c1a"), (100, "#d62728")]


def read_tiles(path):
    tiles = []
    with open(path) as dump:
        reader = csv.reader(dump)
        header = next(reader, None)
        if not header or len(header) != 5 or not header[0].startswith("x0"):
            sys.exit(f"draw_congestion: {path} has no heat map header")
        for number, row in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                sys.exit(f"draw_congestion: cannot read line {number} of {path}")
            tiles.append((x0, y0, x1, y1, value))
    if not tiles:
        sys.exit(f"draw_congestion: {path} holds no tile")
    return tiles


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    text = pathlib.Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((name, master, int(x) / scale, int(y) / scale, width, height))
    return die, macros


def colour_of(value):
    colour = BANDS[0][1]
    for floor, band in BANDS:
        if value >= floor:
            colour = band
    return colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="heat map dump, csv")
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("output", help="png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--tile", type=float, default=1.14)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    tiles = read_tiles(args.dump)
    die, macros = read_macros(args.def_file, args.lef)
    if not macros:
        sys.exit(f"draw_congestion: no macro of the given LEFs in {args.def_file}")

    squares = {}
    for x0, y0, x1, y1, value in tiles:
        key = (int((x0 + x1) / 2 // args.tile), int((y0 + y1) / 2 // args.tile))
        squares[key] = max(squares.get(key, 0.0), value)

    margin = 30
    legend = 190
    scale = (args.width - legend - 2 * margin) / die[2]
    height = int(die[3] * scale + 2 * margin)

    def px(x):
        return margin + x * scale

    def py(y):
        return height - margin - y * scale

    draw = ["stroke none"]
    for (i, j), value in squares.items():
        colour = colour_of(value)
        if colour == "#ffffff":
            continue
        x0, y0 = i * args.tile, j * args.tile
        draw.append(f"fill {colour} rectangle {px(x0):.1f},{py(y0 + args.tile):.1f} {px(x0 + args.tile):.1f},{py(y0):.1f}")
    draw.append("fill none stroke #000000 stroke-width 1")
    draw.append(f"rectangle {px(die[0]):.1f},{py(die[3]):.1f} {px(die[2]):.1f},{py(die[1]):.1f}")
    for name, master, x, y, width, tall in macros:
        draw.append(f"rectangle {px(x):.1f},{py(y + tall):.1f} {px(x + width):.1f},{py(y):.1f}")
    draw.append("stroke none")
    if args.title:
        draw.append(f"fill #000000 font-size 14 text {margin},20 '{args.title}'")

    total = len(squares)
    x0 = args.width - legend + 10
    y0 = margin
    draw.append("font-size 12")
    draw.append(f"fill #000000 text {x0},{y0 + 11} 'routing usage'")
    y0 += 20
    shares = []
    for index, (floor, colour) in enumerate(BANDS):
        ceiling = BANDS[index + 1][0] if index + 1 < len(BANDS) else None
        count = sum(1 for value in squares.values() if value >= floor and (ceiling is None or value < ceiling))
        label = f"{floor}% and over" if ceiling is None else f"{floor} to {ceiling}%"
        shares.append((label, 100.0 * count / total))
        draw.append(f"fill {colour} stroke #808080 rectangle {x0},{y0} {x0 + 12},{y0 + 12} stroke none")
        draw.append(f"fill #000000 text {x0 + 18},{y0 + 11} '{label}: {100.0 * count / total:.1f}%'")
        y0 += 18
    draw.append(f"fill #000000 text {x0},{y0 + 15} 'of {args.tile:g} um squares'")

    mvg = pathlib.Path(args.output).with_suffix(".mvg")
    mvg.write_text(f"viewbox 0 0 {args.width} {height}\nfill #ffffff rectangle 0,0 {args.width},{height}\n" + "\n".join(draw) + "\n")
    result = subprocess.run(["convert", "-font", "DejaVu-Sans", f"mvg:{mvg}", "-strip", args.output],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"convert failed: {result.stderr.strip()}")
    mvg.unlink()
    peak = max(squares.values())
    print(f"{args.output}: {total} squares of {args.tile:g} um, highest usage {peak:.0f}%")
    for label, share in shares:
        print(f"  {label}: {share:.1f}% of the die")


if __name__ == "__main__":
    main()

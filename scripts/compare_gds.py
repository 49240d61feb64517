#!/usr/bin/env python3
"""Compare the GDS of a metal change with its base, layer by layer.

The top cell's own shapes are compared on each layer, and its via instances
on each layer that the via cell draws. Every other cell instance must be
where it was, and M8, M9, V7 and V8 must not change. Exit 1 on a
difference outside that.
"""

import argparse
import collections
import re
import sys

import klayout.db as db

FROZEN_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    faults = []
    base = contents(args.base, names, faults)
    new = contents(args.gds, names, faults)
    lines = [f"GDS against the base ({args.gds})"]
    changed = []
    for layer in sorted(set(base["shapes"]) | set(new["shapes"]), key=layer_key):
        off = sum((base["shapes"][layer] - new["shapes"][layer]).values())
        on = sum((new["shapes"][layer] - base["shapes"][layer]).values())
        if off or on:
            changed.append(layer)
            lines.append(f"  {layer}: {off} shapes or vias taken off, {on} put on")
    lines.append(f"  layers that differ: {' '.join(changed) if changed else 'none'}")
    off = base["cells"] - new["cells"]
    on = new["cells"] - base["cells"]
    if off or on:
        faults.append(f"cell instances differ: {sum(off.values())} gone, {sum(on.values())} new, "
                      f"such as {sorted(off)[:2] + sorted(on)[:2]}")
    else:
        lines.append(f"  cell instances: {sum(new['cells'].values())}, identical")
    frozen = [layer for layer in changed if layer.split(".")[0] in FROZEN_LAYERS]
    if frozen:
        faults.append(f"{' '.join(frozen)} differ, which the metal revision keeps")
    lines += [f"  FAILED: {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as file:
            file.write(text)
    print(text, end="")
    return 1 if faults else 0


def layer_names(lyt):
    with open(lyt) as file:
        text = file.read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise SystemExit(f"compare_gds: no layer map in {lyt}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def layer_key(name):
    match = re.match(r"([A-Za-z]*)(\d*)", name)
    return (match.group(1), int(match.group(2) or 0), name)



def contents(path, names, faults):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{path}: {len(tops)} top cells")
    top = tops[0]

    def name_of(index):
        info = layout.get_info(index)
        return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        layer = name_of(index)
        for shape in top.shapes(index).each():
            if shape.is_box():
                box = shape.box
                shapes[layer][(box.left, box.bottom, box.right, box.top)] += 1
            else:
                shapes[layer][str(shape)] += 1

    # a via instance counts on each layer that its cell draws
    via_layers = {}
    cells = collections.Counter()
    for instance in top.each_inst():
        cell = instance.cell
        trans = instance.trans
        key = (cell.name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(), instance.size())
        if not cell.name.startswith("VIA_"):
            cells[key] += 1
            continue
        if cell.name not in via_layers:
            via_layers[cell.name] = [name_of(index) for index in layout.layer_indexes()
                                     if not cell.shapes(index).is_empty()]
        for layer in via_layers[cell.name]:
            shapes[layer][key] += 1
    return {"shapes": shapes, "cells": cells}


if __name__ == "__main__":
    sys.exit(main())

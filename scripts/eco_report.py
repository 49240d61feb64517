#!/usr/bin/env python3
"""Report a metal change against its base and check that nothing else moved.

Every section of the DEF must be identical to the base's but NETS, and there
only the changed nets may differ; the shapes of the changed nets give the
layers whose masks change, and none may be a supply layer or its vias. Exit
1 on any other difference.
"""

import argparse
import collections
import hashlib
import sys

import def_text

FROZEN_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
LAYER_ORDER = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
               "M9", "V9", "Pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="eco_def", required=True)
    parser.add_argument("--nets", required=True, help="nets routed again, one a line")
    parser.add_argument("--removed", help="nets that the change leaves without pins, one a line")
    parser.add_argument("--shapes-base", required=True, help="shapes of the changed nets in the base")
    parser.add_argument("--shapes", required=True, help="shapes of the changed nets after the change")
    parser.add_argument("--changes", help="spares, pins and nets of the change")
    parser.add_argument("--timing", action="append", default=[],
                        help="timing of the base or the change, one mode a file (label, mode, corner, check, name, "
                             "slack, start, end)")
    parser.add_argument("--include", action="append", default=[], help="further parts of the report, in order")
    parser.add_argument("--title", default="metal change")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    changed = read_names(args.nets)
    removed = read_names(args.removed) if args.removed else []
    lines = [args.title, ""]
    faults = []
    try:
        lines += [f"base DEF {args.base_def}, sha256 {digest(args.base_def)}",
                  f"new DEF  {args.eco_def}, sha256 {digest(args.eco_def)}", ""]
        if args.changes:
            with open(args.changes) as file:
                lines += ["change"] + [f"  {line.rstrip()}" for line in file if line.strip()] + [""]
        compared = compare_defs(args.base_def, args.eco_def, changed, removed, faults)
        lines += compared + [""]
        lines += routed_nets(changed, removed, args.shapes_base, args.shapes) + [""]
        lines += masks(args.shapes_base, args.shapes, faults) + [""]
        if args.timing:
            lines += timing(args.timing, changed) + [""]
    except (def_text.DefError, OSError, ValueError) as error:
        faults.append(str(error))
    for path in args.include:
        with open(path) as file:
            lines += [line.rstrip("\n") for line in file] + [""]
    if faults:
        lines += [f"FAILED: {fault}" for fault in faults]
    else:
        lines.append("metal change: only the changed nets differ from the base")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as file:
            file.write(text)
    print(text, end="")
    return 1 if faults else 0


def read_names(path):
    with open(path) as file:
        return [line.rstrip("\n") for line in file if line.strip()]


def digest(path):
    with open(path, "rb") as file:
        return hashlib.file_digest(file, "sha256").hexdigest()


def compare_defs(base_path, eco_path, changed, removed, faults):
    base = def_text.read_sections(base_path)
    eco = def_text.read_sections(eco_path)
    lines = ["DEF against the base"]
    if def_text.header(base) == def_text.header(eco):
        lines.append("  header (design, die, rows, tracks, grid): identical")
    else:
        faults.append("the DEF header differs from the base")
    base_names = [key for key, _ in base if key not in ("header", "END DESIGN")]
    eco_names = [key for key, _ in eco if key not in ("header", "END DESIGN")]
    if base_names != eco_names:
        faults.append(f"sections {base_names} in the base, {eco_names} in the change")
        return lines
    for name in base_names:
        if name == "NETS":
            continue
        before = def_text.section(base, name)
        after = def_text.section(eco, name)
        count = before.split(None, 2)[1]
        if before == after:
            lines.append(f"  {name} ({count}): identical")
        else:
            faults.append(f"{name} differs from the base{first_difference(before, after)}")

    base_nets = def_text.net_entries(def_text.section(base, "NETS"))
    eco_nets = def_text.net_entries(def_text.section(eco, "NETS"))
    added = [name for name in eco_nets if name not in base_nets]
    differing = {name for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name]}
    differing |= set(added) | (set(base_nets) - set(eco_nets))
    unexpected = sorted(differing - set(changed) - set(removed))
    gone = set(base_nets) - set(eco_nets)
    same = len([name for name in eco_nets if name in base_nets and eco_nets[name] == base_nets[name]])
    lines.append(f"  NETS: {len(base_nets)} in the base, {len(eco_nets)} now, {same} identical, "
                 f"{len(differing)} differ ({len(added)} new, {len(gone)} gone)")
    if unexpected:
        faults.append(f"{len(unexpected)} nets differ that the change does not name, such as {unexpected[:5]}")
    kept = sorted(gone - set(removed)) + sorted(set(removed) - gone)
    if kept:
        faults.append(f"nets gone or kept against the change's record: {kept[:5]}")
    return lines


def read_shapes(path):
    shapes = collections.defaultdict(collections.Counter)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: not a shape: {line.strip()}")
            net, layer = fields[0], fields[1]
            shapes[net][(layer, *map(int, fields[2:]))] += 1
    return shapes


def wire_length(shapes):
    """Length of the metal in um, taken along each segment's longer side."""
    total = 0
    for (layer, x1, y1, x2, y2), count in shapes.items():
        if layer.startswith("M"):
            total += max(x2 - x1, y2 - y1) * count
    return total / 1000.0


def routed_nets(changed, removed, base_path, eco_path):
    base = read_shapes(base_path)
    eco = read_shapes(eco_path)
    lines = [f"nets routed again ({len(changed)}), metal length before and after"]
    for name in changed:
        before = base.get(name, collections.Counter())
        after = eco.get(name, collections.Counter())
        lines.append(f"  {name}: {wire_length(before):.2f} um, {wire_length(after):.2f} um, "
                     f"layers {' '.join(ordered({shape[0] for shape in after}))}")
    for name in removed:
        lines.append(f"  {name}: removed, {wire_length(base.get(name, collections.Counter())):.2f} um of metal taken off")
    return lines


def ordered(layers):
    return sorted(layers, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER))


def masks(base_path, eco_path, faults):
    base = read_shapes(base_path)
    eco = read_shapes(eco_path)
    before = collections.defaultdict(collections.Counter)
    after = collections.defaultdict(collections.Counter)
    for nets, layers in ((base, before), (eco, after)):
        for net, shapes in nets.items():
            for shape, count in shapes.items():
                layers[shape[0]][shape[1:]] += count
    lines = ["layers whose shapes change (the masks of the metal revision)"]
    changed = []
    for layer in ordered(set(before) | set(after)):
        off = sum((before[layer] - after[layer]).values())
        on = sum((after[layer] - before[layer]).values())
        if off or on:
            changed.append(layer)
            lines.append(f"  {layer}: {off} shapes taken off, {on} put on")
    lines.append(f"  changed: {' '.join(changed) if changed else 'none'}")
    lines.append(f"  unchanged: {' '.join(layer for layer in LAYER_ORDER if layer not in changed)}")
    frozen = [layer for layer in changed if layer in FROZEN_LAYERS]
    if frozen:
        faults.append(f"shapes change on {' '.join(frozen)}, which the metal revision keeps")
    return lines


CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
MODES = {
    "func": "functional constraints of the flow, core_clk 1000 ps, scan_en left open",
    "shift": "shift constraints, scan_en high, both clocks 10 ns",
}


def timing(paths, changed):
    """Slack tables by mode: the design's worst before and after, and the paths through each changed net."""
    rows = {}
    for path in paths:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) not in (6, 8):
                    raise ValueError(f"{path}:{number}: not a timing line: {line.strip()}")
                label, mode, corner, check, name, slack = fields[:6]
                rows[(mode, label, name, corner, check)] = fields[5:]
    lines = []
    misses = []
    for mode in [mode for mode in MODES if any(key[0] == mode for key in rows)]:
        lines.append(f"timing on extracted wires, slack in ps, {mode} mode ({MODES[mode]})")
        lines.append(f"  {'':34}" + "".join(f"{corner + ' ' + check:>10}" for corner in CORNERS for check in CHECKS))
        table = [("design, base", "base", "design"), ("design, changed", "eco", "design")]
        table += [(name, "eco", name) for name in changed]
        for title, label, name in table:
            cells = [rows.get((mode, label, name, corner, check)) for corner in CORNERS for check in CHECKS]
            if not any(cells):
                continue
            values = [cell[0] if cell else "-" for cell in cells]
            lines.append(f"  {title[:34]:34}" + "".join(f"{value:>10}" for value in values))
            if label == "eco":
                misses += [f"{mode} {corner} {check} {name}: {cell[0]} ps"
                           for cell, (corner, check) in zip(cells, [(c, k) for c in CORNERS for k in CHECKS])
                           if cell and cell[0] != "none" and float(cell[0]) < 0]
        for name in changed:
            for check in CHECKS:
                cell = rows.get((mode, "eco", name, "SS", check))
                if cell and len(cell) == 3:
                    lines.append(f"  {name} SS {check}: {cell[1]} to {cell[2]}")
        lines.append("")
    lines.append("  'none': no timed path through the net in that mode")
    if misses:
        lines += ["  paths that miss after the change:"] + [f"    {miss}" for miss in misses]
    return lines


def first_difference(before, after):
    for number, (old, new) in enumerate(zip(before.splitlines(), after.splitlines()), 1):
        if old != new:
            return f", first at its line {number}: '{old.strip()[:80]}' against '{new.strip()[:80]}'"
    return ", in its length"


if __name__ == "__main__":
    sys.exit(main())

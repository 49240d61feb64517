#!/usr/bin/env python3
"""Standard-cell area by unit, from a flat gate netlist or from a placed DEF
split into floorplan regions.

A cell whose name carries a unit prefix belongs to that unit. A cell with a
generated name belongs to the units of the named cells that its outputs reach
first, going forward through generated cells only; where those lie in several
units its area is shared equally among them, and where it reaches no named
cell it is counted under "ports". Names without a unit prefix count as
generated, except registers (unit "top"), spare cells, taps and fill.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import ASSIGN, INSTANCE, PIN, plain

UNIT = re.compile(r"^(u_\w+)\.")
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fake")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
BUS_BIT = re.compile(r"\[\d+\]$")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1"}
HALO = 1.08
TOLERANCE = 0.1

PORTS = "ports"
TOP = "top"
SPARES = "spare cells"
TAPS = "taps"
FILLS = "fill"


class InputError(Exception):
    pass


# cell library
def read_lef(path, masters, sites):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    name = pin = site = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            name, pin = words[1], None
            masters[name] = {"size": None, "pins": {}}
        elif words[0] == "SITE" and len(words) == 2 and name is None:
            site = words[1]
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: unparsed SIZE line")
            try:
                size = (float(words[1]), float(words[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed SIZE line")
            if name is not None:
                masters[name]["size"] = size
            elif site is not None:
                sites[site] = size
        elif words[0] == "PIN" and name is not None:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
            masters[name]["pins"].setdefault(BUS_BIT.sub("", pin), words[1])
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
            elif words[1] == site:
                site = None


def read_library(lef_dir):
    masters, sites = {}, {}
    for file_name in CELL_LEFS:
        read_lef(lef_dir / file_name, masters, sites)
    for path in sorted(lef_dir.glob("fake*.lef")):
        read_lef(path, masters, sites)
    return masters, sites


def size_of(masters, master, instance):
    size = masters.get(master, {}).get("size")
    if size is None:
        raise InputError(f"master {master} of {instance} has no size in the LEFs")
    return size


def direction_of(masters, master, pin, instance):
    direction = masters.get(master, {}).get("pins", {}).get(pin)
    if direction is None:
        raise InputError(f"pin {pin} of {instance} ({master}) has no direction in the LEFs")
    return direction


# connectivity
class Design:
    def __init__(self):
        self.masters = {}
        self.drives = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)

    def connect(self, library, instance, pin, net):
        if direction_of(library, self.masters[instance], pin, instance) == "OUTPUT":
            self.drives[instance].append(net)
        else:
            self.loads[net].append(instance)


def read_netlist(path, library):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(r"^\s*module\s+\S+\s*\(.*?\)\s*;", text, re.M | re.S)
    end = text.find("endmodule", header.end()) if header else -1
    if end < 0:
        raise InputError(f"{path}: no module header or no endmodule")
    body = text[header.end():end]

    statements = collections.Counter()
    for statement in body.split(";"):
        words = statement.split(None, 1)
        if words:
            statements[words[0] if words[0] in DECLARATIONS else "instance"] += 1
    instances = INSTANCE.findall(body)
    assigns = ASSIGN.findall(body)
    if len(instances) != statements["instance"] or len(assigns) != statements["assign"]:
        raise InputError(f"{path}: {len(instances)} of {statements['instance']} instances and "
                         f"{len(assigns)} of {statements['assign']} assigns parse")

    # nets joined by an assign are taken as one
    aliases = {plain(target): plain(source) for target, source in assigns}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    design = Design()
    for master, name, connections in instances:
        size_of(library, master, plain(name))
        design.masters[plain(name)] = master
    for master, name, connections in instances:
        name = plain(name)
        pins = PIN.findall(connections)
        if PIN.sub("", connections).replace(",", "").strip():
            raise InputError(f"{path}: the connections of {name} do not parse")
        for pin, net in pins:
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
            else:
                bits = [plain(net)]
            for bit in bits:
                if bit and "'" not in bit:
                    design.connect(library, name, pin, resolve(bit))
    if not design.masters:
        raise InputError(f"{path}: no cells")
    return design


def read_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;[ \t]*$(.*?)^END {name}[ \t]*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    entries = [entry.strip() for entry in match[2].split(";") if entry.strip()]
    if len(entries) != int(match[1]) or any(not entry.startswith("-") for entry in entries):
        raise InputError(f"{path}: {name} states {match[1]} entries and holds {len(entries)}")
    return entries


def read_def(path, library, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or no DIEAREA line")
    scale = int(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": {}, "macros": []}

    # rows
    row_lines = re.findall(r"^ROW .*$", text, re.M)
    for line in row_lines:
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line.strip())
        if not row:
            raise InputError(f"{path}: unparsed row: {line}")
        site, x, y, across, up, step_x, step_y = row[1], *(int(value) for value in row.groups()[1:])
        if site not in sites:
            raise InputError(f"{path}: site {site} has no size in the LEFs")
        width, height = sites[site]
        layout["rows"].append((x / scale, y / scale, x / scale + (across - 1) * step_x / scale + width,
                               y / scale + (up - 1) * step_y / scale + height))
    if not layout["rows"]:
        raise InputError(f"{path}: no rows")

    # components
    design = Design()
    for entry in read_section(text, "COMPONENTS", path):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(words) < 3 or not place:
            raise InputError(f"{path}: component not placed: {entry[:120]}")
        name, master = plain(words[1]), words[2]
        width, height = size_of(library, master, name)
        if place[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place[2]) / scale, int(place[3]) / scale
        box = (x, y, x + width, y + height)
        design.masters[name] = master
        if MACRO.match(master):
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
            left, bottom, right, top = (int(value) / scale for value in halo.groups()) if halo else [HALO] * 4
            layout["macros"].append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        else:
            layout["cells"][name] = box

    # nets
    for entry in read_section(text, "NETS", path):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        net = plain(head.split()[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(connections) != head.count("("):
            raise InputError(f"{path}: net {net} does not parse")
        for instance, pin in connections:
            if instance == "PIN":
                continue
            instance = plain(instance)
            if instance not in design.masters:
                raise InputError(f"{path}: net {net} names {instance}, which is not a component")
            design.connect(library, instance, plain(pin), net)
    return layout, design


# attribution
def fixed_owner(name, master):
    if TAP.match(master):
        return TAPS
    if FILL.match(master):
        return FILLS
    if SPARE.match(name):
        return SPARES
    unit = UNIT.match(name)
    if unit:
        return unit[1]
    if REGISTER.match(master):
        return TOP
    return None


def first_reached(start, design, owners):
    seen = {start}
    frontier = [start]
    while frontier:
        found = set()
        following = []
        for cell in frontier:
            for net in design.drives[cell]:
                for load in design.loads[net]:
                    if load in owners:
                        found.add(owners[load])
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        if found:
            return found
        frontier = following
    return {PORTS}


def shares(design):
    owners = {}
    for name, master in design.masters.items():
        owner = fixed_owner(name, master)
        if owner:
            owners[name] = owner
    result = {}
    for name in design.masters:
        if name in owners:
            result[name] = {owners[name]: 1.0}
        else:
            reached = first_reached(name, design, owners)
            result[name] = {unit: 1.0 / len(reached) for unit in reached}
    return result


def count_text(value):
    return f"{value:.0f}" if abs(value - round(value)) < 1e-6 else f"{value:.1f}"


# netlist use
def report_netlist(args):
    library, _ = read_library(args.lef_dir)
    design = read_netlist(args.netlist, library)
    owned = shares(design)

    registers = collections.Counter()
    cells = collections.Counter()
    areas = collections.Counter()
    standard_area = macro_area = 0.0
    standard_count = register_count = macro_count = 0
    for name, master in design.masters.items():
        width, height = size_of(library, master, name)
        if MACRO.match(master):
            macro_count += 1
            macro_area += width * height
            continue
        standard_count += 1
        standard_area += width * height
        register_count += bool(REGISTER.match(master))
        for unit, share in owned[name].items():
            cells[unit] += share
            areas[unit] += share * width * height
            if REGISTER.match(master):
                registers[unit] += share

    total = sum(areas.values())
    print(f"standard-cell area by unit of {args.netlist}")
    print(f"{'unit':24s} {'registers':>10s} {'cells':>10s} {'area_um2':>12s} {'share':>7s}")
    for unit in sorted(areas, key=lambda unit: (-areas[unit], unit)):
        print(f"{unit:24s} {count_text(registers[unit]):>10s} {count_text(cells[unit]):>10s} "
              f"{areas[unit]:12.2f} {100 * areas[unit] / total:6.2f}%")
    print(f"{'total':24s} {count_text(sum(registers.values())):>10s} {count_text(sum(cells.values())):>10s} "
          f"{total:12.2f} {100.0:6.2f}%")
    print(f"{'standard cells':24s} {register_count:10d} {standard_count:10d} {standard_area:12.2f}")
    print(f"{'macros, not in the table':24s} {'':10s} {macro_count:10d} {macro_area:12.2f}")
    if abs(total - standard_area) > TOLERANCE:
        print(f"error: the units sum to {total:.2f} um2, the standard cells to {standard_area:.2f} um2",
              file=sys.stderr)
        return 1
    return 0


# placed use
def clip(box, region):
    left, bottom = max(box[0], region[0]), max(box[1], region[1])
    right, top = min(box[2], region[2]), min(box[3], region[3])
    if right <= left or top <= bottom:
        return None
    return (left, bottom, right, top)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low >= reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        total += covered * (right - left)
    return total


def parse_region(text):
    name, separator, corners = text.partition("=")
    try:
        values = [float(value) for value in corners.split(",")]
    except ValueError:
        values = []
    if not separator or not name or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=X0,Y0,X1,Y1 with X0 < X1 and Y0 < Y1")
    return name, tuple(values)


def report_placed(args):
    library, sites = read_library(args.lef_dir)
    layout, design = read_def(args.placed, library, sites)
    die = layout["die"]
    regions = dict(args.region)
    if len(regions) != len(args.region):
        raise InputError("two regions share a name")
    for name, box in regions.items():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            raise InputError(f"region {name} reaches outside the die {die}")
    names = list(regions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if clip(regions[first], regions[second]):
                raise InputError(f"regions {first} and {second} overlap")
    owned = shares(design)

    # cells by region
    cell_area = collections.Counter()
    unit_area = collections.defaultdict(collections.Counter)
    for name, box in layout["cells"].items():
        parts = []
        for region in names:
            piece = clip(box, regions[region])
            if piece:
                parts.append((region, area(piece)))
        rest = area(box) - sum(placed for _, placed in parts)
        if rest > 1e-9:
            parts.append(("elsewhere", rest))
        for region, placed in parts:
            cell_area[region] += placed
            for unit, share in owned[name].items():
                unit_area[region][unit] += share * placed
    standard_area = sum(area(box) for box in layout["cells"].values())

    print(f"placed standard cells of {args.placed}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(layout['cells'])} cells, {standard_area:.2f} um2, {len(layout['macros'])} macros")
    print(f"{'region':18s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'area_um2':>10s} {'macro+halo':>11s} "
          f"{'rows_um2':>10s} {'cells_um2':>10s} {'taps_um2':>9s} {'fill_um2':>9s} {'density':>8s}")
    for name in names:
        region = regions[name]
        macros = [piece for piece in (clip(macro, region) for macro in layout["macros"]) if piece]
        rows = 0.0
        for row in layout["rows"]:
            piece = clip(row, region)
            if piece:
                blocked = [part for part in (clip(piece, macro) for macro in macros) if part]
                rows += area(piece) - (union_area(blocked) if blocked else 0.0)
        density = f"{100 * cell_area[name] / rows:7.2f}%" if rows > 0 else f"{'-':>8s}"
        print(f"{name:18s} {region[0]:8.3f} {region[1]:8.3f} {region[2]:8.3f} {region[3]:8.3f} "
              f"{area(region):10.2f} {union_area(macros) if macros else 0.0:11.2f} {rows:10.2f} "
              f"{cell_area[name]:10.2f} {unit_area[name][TAPS]:9.2f} {unit_area[name][FILLS]:9.2f} {density}")
    print(f"{'elsewhere':18s} {'':8s} {'':8s} {'':8s} {'':8s} {'':10s} {'':11s} {'':10s} "
          f"{cell_area['elsewhere']:10.2f} {unit_area['elsewhere'][TAPS]:9.2f} "
          f"{unit_area['elsewhere'][FILLS]:9.2f}")
    total = sum(cell_area.values())
    print(f"{'total':18s} {'':8s} {'':8s} {'':8s} {'':8s} {'':10s} {'':11s} {'':10s} {total:10.2f}")

    # top units by region
    for name in names + ["elsewhere"]:
        units = {unit: value for unit, value in unit_area[name].items() if unit not in (TAPS, FILLS) and value > 0}
        logic = sum(units.values())
        print()
        if not units:
            print(f"{name}: no cells other than taps and fill")
            continue
        print(f"{name}: {logic:.2f} um2 of cells other than taps and fill")
        ranked = sorted(units, key=lambda unit: (-units[unit], unit))
        for unit in ranked[:args.top]:
            print(f"  {unit:24s} {units[unit]:10.2f} {100 * units[unit] / logic:6.2f}%")
        rest = sum(units[unit] for unit in ranked[args.top:])
        if rest > 0:
            print(f"  {f'{len(ranked) - args.top} other units':24s} {rest:10.2f} {100 * rest / logic:6.2f}%")

    if abs(total - standard_area) > TOLERANCE:
        print(f"error: the regions sum to {total:.2f} um2, the placed cells to {standard_area:.2f} um2",
              file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="standard-cell area by unit and by floorplan region")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="area by unit of a flat gate netlist")
    netlist.add_argument("netlist", type=Path)
    netlist.add_argument("--lef-dir", required=True, type=Path, help="folder of the cell and macro LEFs")
    netlist.set_defaults(run=report_netlist)

    placed = commands.add_parser("placed", help="placed area and its units by floorplan region of a DEF")
    placed.add_argument("placed", type=Path)
    placed.add_argument("--lef-dir", required=True, type=Path, help="folder of the cell and macro LEFs")
    placed.add_argument("--region", action="append", required=True, type=parse_region,
                        metavar="NAME=X0,Y0,X1,Y1", help="a region in die coordinates, um")
    placed.add_argument("--top", type=int, default=6, help="units listed per region")
    placed.set_defaults(run=report_placed)

    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()

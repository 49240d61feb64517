#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
SUPPLY_PINS = {"VDD", "VSS"}
GROUP = re.compile(r"^(spare_x\d+_y\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return name.replace("\\", "")


def read_record(path):
    record = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: expected instance, master, x, y and orientation")
        name, master, x, y, orient = words
        record[unescape(name)] = (master, int(x), int(y), orient)
    if not record:
        raise ValueError(f"{path}: no spare cells recorded")
    return record


def read_def(path, wanted):
    """Components, and the connections of every net that touches a wanted instance."""
    components = {}
    nets = {}
    section = None
    net = None
    pins = []
    connecting = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    at = (int(x), int(y)) if x is not None else None
                    components[unescape(name)] = (master, status, at, orient)
            elif section == "nets":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = unescape(start[1])
                    pins = []
                    connecting = True
                    line = line[start.end():]
                if connecting:
                    head = line.split("+")[0].split(";")[0]
                    pins += [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if "+" in line or ";" in line:
                        connecting = False
                        if any(inst in wanted for inst, _ in pins):
                            nets[net] = pins
    if not components:
        raise ValueError(f"{path}: no components")
    return components, nets


def read_lefs(platform):
    """Size and signal inputs of every standard cell."""
    sizes = {}
    inputs = {}
    for lef in sorted((Path(platform) / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        master = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, pin = words[1], None
                inputs[master] = set()
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and pin and pin not in SUPPLY_PINS:
                inputs[master].add(pin)
    return sizes, inputs


def platform_of(config):
    match = re.search(r"set platform \[setting PLATFORM_DIR (\S+)\]", Path(config).read_text())
    root = Path(__file__).resolve().parent.parent
    return os.environ.get("PLATFORM_DIR", match[1].replace("$root", str(root)))


def read_used(path):
    """the spare cells that a metal change's connection list connects"""
    used = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("connect", "disconnect") or len(words) != (4 if words[0] == "connect" else 3):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if GROUP.match(unescape(words[1])):
            used.add(unescape(words[1]))
    return used


def check_layout(path, record, sizes, inputs, scale, used=frozenset()):
    faults = []
    spares = {name for name in record if GROUP.match(name)}
    components, nets = read_def(path, set(record))
    net_of = {}
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[inst, pin] = net
            pins_of[inst].append(pin)

    # place, master and status
    for name, (master, x, y, orient) in record.items():
        if name not in components:
            faults.append(f"missing: {name} ({master})")
            continue
        now_master, status, at, now_orient = components[name]
        if now_master != master:
            faults.append(f"resized: {name} is {now_master}, recorded as {master}")
        if at != (x, y) or now_orient != orient:
            where = f"({at[0] / scale:.3f}, {at[1] / scale:.3f}) {now_orient}" if at else "unplaced"
            faults.append(f"moved: {name} at {where}, recorded at ({x / scale:.3f}, {y / scale:.3f}) {orient}")
        if status != "FIXED":
            faults.append(f"not fixed: {name} is {status}")
    strays = sorted(name for name in components if GROUP.match(name) and name not in record)
    if strays:
        faults.append(f"not in the record: {len(strays)} spare cells such as {strays[:3]}")

    # connections: inputs on their group's tie nets alone, outputs open
    for name in sorted(spares):
        if name not in components:
            continue
        group = GROUP.match(name)[1]
        master = components[name][0]
        cell_pins = pins_of[name]
        if master.startswith("TIE") or name in used:
            continue
        for pin in cell_pins:
            net = net_of[name, pin]
            others = [(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
            if pin in OUTPUT_PINS:
                if others:
                    faults.append(f"used: {name}/{pin} drives {net}")
            elif pin == "CLK":
                continue
            else:
                drivers = [inst for inst, other in others if other in OUTPUT_PINS or inst == "PIN"]
                foreign = [inst for inst, _ in others if inst == "PIN" or GROUP.match(inst) is None
                           or GROUP.match(inst)[1] != group]
                if len(drivers) != 1 or not components.get(drivers[0], ("",))[0].startswith("TIELO") or foreign:
                    faults.append(f"untied: {name}/{pin} is on {net} with {sorted(foreign)[:3] or drivers}")
        for pin in sorted(inputs.get(master, set()) - set(cell_pins)):
            faults.append(f"{'unclocked' if pin == 'CLK' else 'untied'}: {name}/{pin} is on no net")

    # groups and the distance from a logic cell to the nearest one
    boxes = {}
    for name in spares:
        if name not in components or not components[name][2] or components[name][0] not in sizes:
            continue
        width, height = sizes[components[name][0]]
        x, y = (value / scale for value in components[name][2])
        group = GROUP.match(name)[1]
        x0, y0, x1, y1 = boxes.get(group, (x, y, x + width, y + height))
        boxes[group] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    worst = (0.0, None)
    logic = 0
    for name, (master, status, at, orient) in components.items():
        if name in record or PHYSICAL.match(master) or master not in sizes or not at:
            continue
        logic += 1
        width, height = sizes[master]
        x, y = at[0] / scale + width / 2, at[1] / scale + height / 2
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
        if distance > worst[0]:
            worst = (distance, name)

    masters = defaultdict(int)
    area = 0.0
    for name in spares:
        if name in components:
            master = components[name][0]
            masters["tie" if master.startswith("TIE") else "cell"] += 1
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
    print(f"spares: {len(boxes)} groups, {masters['cell']} spare cells and {masters['tie']} tie cells, "
          f"{area:.1f} um2; {len(record) - len(spares)} other fixed cells; in {path}")
    if logic:
        print(f"spares: {logic} logic cells, the farthest {worst[0]:.1f} um from a group ({worst[1]})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="hold the spare cells of each DEF to the record made when they were fixed")
    parser.add_argument("--record", required=True, help="instance, master, x, y and orientation of every fixed cell")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "flow" / "config.tcl"))
    parser.add_argument("--used", help="a metal change's connection list; the spares that it names may be wired")
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    used = read_used(arguments.used) if arguments.used else set()

    record = read_record(arguments.record)
    sizes, inputs = read_lefs(platform_of(arguments.config))
    if not sizes:
        raise ValueError("no cell sizes read from the platform's LEF files")
    failed = 0
    for path in arguments.defs:
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(path).read_text(errors="ignore")[:4000])[1])
        faults = check_layout(path, record, sizes, inputs, scale, used)
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"spares: {len(faults)} faults in {path}" if faults else f"spares: every recorded cell in place in {path}")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)

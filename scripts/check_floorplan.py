#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TARGET_UTILIZATIONS = {None: 0.56, "w256": 0.56, "compact": 0.70}
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_TOP = 7
SUPPLY_LAYERS = ["M8", "M9"]
CHAIN_CLOCKS = ["core_clk"] * 8 + ["apb_clk"]
SIDES = [
    ("lsu_", "left"),
    ("l1_", "left"),
    ("l2_", "top"),
    ("apb_p", "bottom"),
    ("scan_", "bottom"),
    ("core_clk", "bottom"),
    ("apb_clk", "bottom"),
    ("core_rst_n", "bottom"),
    ("apb_rst_n", "bottom"),
]
ASYNCHRONOUS_PORTS = ["core_rst_n", "apb_rst_n"]
GATE_REACH = 2.0
TAG = "fakeregfile_32x46"
WARP_TRAINER = "fakeregfile_128x64"
IW_TRAINER = "fakeregfile_64x64"

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


# flow settings
def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        setting = re.match(r"\[setting (\w+) (\S+)\]$", value)
        if setting:
            value = os.environ.get(setting[1], setting[2].replace("$root", str(ROOT)))
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif re.match(r"-?[\d.]+$", value):
            value = float(value)
        settings[name] = value
    return settings


# library views
def read_lef(path, masters):
    opener = gzip.open if str(path).endswith(".gz") else open
    master = pin = None
    with opener(path, "rt") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "supply": set()})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["supply"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master = None


# layout
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match[1].split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    layout = {"scale": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = layout["scale"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) / scale for value in die.groups()]
    layout["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    layout["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        layout["components"][words[1]] = {
            "master": words[2],
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    layout["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layout["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", item)[1],
            "direction": re.search(r"\+ DIRECTION (\w+)", item)[1],
            "use": (re.search(r"\+ USE (\w+)", item) or [None, "SIGNAL"])[1],
            "layers": re.findall(r"\+ LAYER (\w+)", item),
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
        }
    layout["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        if item.startswith("- PLACEMENT"):
            for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                layout["blockages"].append([int(value) / scale for value in box.groups()])
    layout["special"] = {}
    for item in statements(text, "SPECIALNETS"):
        layout["special"][item.split()[1]] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    layout["nets"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    return layout


def core_of(layout, masters):
    rows = layout["rows"]
    height = masters_row_height(masters)
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def masters_row_height(masters):
    return masters["TAPCELL_ASAP7_75t_L"]["size"][1]


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def covered(box, blockages):
    """Whether the union of the blockages covers the box, tested on a fine grid."""
    steps = 8
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (i + 0.5) * (box[2] - box[0]) / steps
            y = box[1] + (j + 0.5) * (box[3] - box[1]) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


# checks
def check_outline(layout, settings, core, target):
    die = layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.3f} to 1 (3:2 within 1%)")
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    check("core outline", abs(core_ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_ratio:.3f} to 1")
    check("settings outline", settings.get("aspect_ratio") == ASPECT_RATIO
          and settings.get("target_utilization") == target,
          f"flow aims at {settings.get('target_utilization')} on {settings.get('aspect_ratio')} to 1 "
          f"(the layout is held to {target:g})")


def check_utilization(floorplan, masters, target):
    core = core_of(floorplan, masters)
    area = 0.0
    for component in floorplan["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.2f}% of the core at the floorplan, cells after the scan swap, taps and macros "
          f"({100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points)")


def macros_of(layout, master):
    return sorted((name for name, component in layout["components"].items() if component["master"] == master),
                  key=lambda name: (-layout["components"][name]["at"][1], layout["components"][name]["at"][0]))


def data_master(settings):
    return settings["data_macro_grid"][0]


def check_wide_data(layout, masters, settings, core):
    """two 256x256 back to back: R0 with its pins to the west channel, MY with its pins to the open core"""
    components = layout["components"]
    channel = settings.get("min_channel", 15.0)
    halo = settings.get("macro_halo", 1.08)
    data = sorted(macros_of(layout, data_master(settings)), key=lambda name: components[name]["at"][0])
    boxes = [box_of(components[name], masters) for name in data]
    placed = len(data) == 2 and abs(boxes[0][1] - boxes[1][1]) < 1e-3
    orientations_ok = placed and [components[name]["orient"] for name in data] == ["N", "FN"]
    spacing_ok = placed and boxes[1][0] - boxes[0][2] < 2 * halo and boxes[0][0] - core[0] >= channel
    if placed:
        others = [box_of(component, masters) for name, component in components.items()
                  if name not in data and masters[component["master"]].get("class") == "BLOCK"]
        east = [box[0] - boxes[1][2] for box in others if box[0] >= boxes[1][2] and box[1] < boxes[1][3] and box[3] > boxes[1][1]]
        spacing_ok &= min(east, default=core[2] - boxes[1][2]) >= channel and core[2] - boxes[1][2] >= channel
    north_west = placed and core[3] - max(box[3] for box in boxes) < channel \
        and min(box[0] for box in boxes) - core[0] < channel + 2 * halo
    check("data macros", orientations_ok,
          f"{len(data)} in one row, R0 and MY from the west, back to back" if placed else f"{len(data)} found")
    check("data channels", spacing_ok and north_west,
          f"pin channels of at least {channel:g} um to the west edge and east of the array, cluster in the north-west corner")
    return boxes


def check_eight_data(layout, masters, settings, core):
    """eight 256x64 in two rows of back-to-back pairs"""
    components = layout["components"]
    channel = settings.get("min_channel", 15.0)
    data = macros_of(layout, data_master(settings))
    rows = sorted({components[name]["at"][1] for name in data}, reverse=True)
    placed = len(data) == 8 and len(rows) == 2
    orientations_ok = placed
    spacing_ok = placed
    if placed:
        for y in rows:
            row = sorted((components[name]["at"][0], name) for name in data if components[name]["at"][1] == y)
            boxes = [box_of(components[name], masters) for _, name in row]
            orientations_ok &= [components[name]["orient"] for _, name in row] == ["N", "FN", "N", "FN"]
            spacing_ok &= boxes[1][0] - boxes[0][2] < 2 * settings.get("macro_halo", 1.08)
            spacing_ok &= boxes[3][0] - boxes[2][2] < 2 * settings.get("macro_halo", 1.08)
            spacing_ok &= boxes[2][0] - boxes[1][2] >= channel and boxes[0][0] - core[0] >= channel
    cluster = [box_of(components[name], masters) for name in data]
    north_west = placed and core[3] - max(box[3] for box in cluster) < channel \
        and min(box[0] for box in cluster) - core[0] < channel + 2 * settings.get("macro_halo", 1.08)
    check("data macros", placed and orientations_ok,
          f"{len(data)} in {len(rows)} rows; each row R0, MY, R0, MY from the west" if placed else f"{len(data)} found")
    check("data channels", spacing_ok and north_west,
          "back-to-back pairs, pin channels between pairs and to the west edge of at least "
          f"{channel:g} um, cluster in the north-west corner")
    return cluster


def check_macros(layout, masters, settings, core, layout_name):
    components = layout["components"]
    channel = settings.get("min_channel", 15.0)
    if layout_name == "w256":
        cluster = check_wide_data(layout, masters, settings, core)
    else:
        cluster = check_eight_data(layout, masters, settings, core)

    tags = macros_of(layout, TAG)
    tag_rows = {components[name]["at"][1] for name in tags}
    row = sorted((components[name]["at"][0], name) for name in tags)
    cluster_bottom = min(box[1] for box in cluster) if cluster else 0
    tag_boxes = [box_of(components[name], masters) for name in tags]
    check("tag macros", len(tags) == 4 and len(tag_rows) == 1
          and [components[name]["orient"] for _, name in row] == ["N", "FN", "N", "FN"]
          and all(box[3] <= cluster_bottom for box in tag_boxes)
          and all(box[2] < (core[0] + core[2]) / 2 for box in tag_boxes),
          "four in one row south of the data macros in the west half, R0, MY, R0, MY")

    trainers = [(name, master, orient) for master, orient in ((WARP_TRAINER, "N"), (IW_TRAINER, "FN"))
                for name in macros_of(layout, master)]
    trainer_boxes = [box_of(components[name], masters) for name, _, _ in trainers]
    cluster_right = max(box[2] for box in cluster) if cluster else 0
    tall = max((box[3] - box[1] for box in trainer_boxes), default=0)
    fits_under = cluster_bottom - core[1] >= tall + settings.get("macro_halo", 1.08)
    placed = len(trainers) == 2 and all(abs(box[1] - core[1]) < 0.01 for box in trainer_boxes) \
        and all(components[name]["orient"] == orient for name, _, orient in trainers) \
        and trainer_boxes[1][0] - trainer_boxes[0][2] < 2 * settings.get("macro_halo", 1.08) \
        and min(box[0] for box in trainer_boxes) >= max((box[2] for box in tag_boxes), default=0)
    if fits_under:
        where = max(box[2] for box in trainer_boxes) < (core[0] + core[2]) / 2
        detail = "west half, under the data macros"
    else:
        where = 0 <= min(box[0] for box in trainer_boxes) - cluster_right <= channel + 2 * settings.get("macro_halo", 1.08)
        detail = "just east of the data macros, since the band under them is lower than the tables"
    check("trainer macros", placed and where,
          f"per-warp R0 and inter-warp MY back to back on the south edge, east of the tags, {detail}")


def check_keepouts(layout, masters, settings, core):
    components = layout["components"]
    halo = settings.get("macro_halo", 1.08)
    channel = settings.get("min_channel", 15.0)
    boxes = {name: box_of(component, masters) for name, component in components.items()
             if masters[component["master"]].get("class") == "BLOCK"}
    height = masters_row_height(masters)
    rows = [(x0, y, x1, y + height) for x0, y, x1 in layout["rows"]]
    missing = [name for name in boxes if not components[name]["halo"] or min(components[name]["halo"]) < halo - 1e-3]
    check("halos", not missing and boxes, f"every macro keeps {halo:g} um; without: {missing[:4]}")
    crowded = [name for name, box in boxes.items()
               if any(overlaps((box[0] - halo + 0.06, box[1] - halo + 0.01, box[2] + halo - 0.06, box[3] + halo - 0.01), row)
                      for row in rows)]
    check("rows clear of halos", not crowded, f"no row inside a halo; crowded: {crowded[:4]}")

    gaps = []
    for name, (x0, y0, x1, y1) in boxes.items():
        left, below, right, above = core[0], core[1], core[2], core[3]
        for other, (u0, v0, u1, v1) in boxes.items():
            if other == name:
                continue
            if v0 < y1 and v1 > y0:
                left = max(left, u1) if u1 <= x0 else left
                right = min(right, u0) if u0 >= x1 else right
            if u0 < x1 and u1 > x0:
                below = max(below, v1) if v1 <= y0 else below
                above = min(above, v0) if v0 >= y1 else above
        for gap, width in (((left, y0, x0, y1), x0 - left), ((x1, y0, right, y1), right - x1),
                           ((x0, below, x1, y0), y0 - below), ((x0, y1, x1, above), above - y1)):
            if 2 * halo < width < channel:
                gaps.append(gap)
    open_gaps = [gap for gap in gaps if not covered(gap, layout["blockages"])
                 or any(overlaps(gap, row) for row in rows)]
    check("narrow channels", not open_gaps,
          f"{len(gaps)} gaps under {channel:g} um carry a placement blockage and no rows; open: {open_gaps[:2]}")

    placed = [name for name, component in components.items()
              if component["at"] and name not in boxes and any(
                  overlaps(box_of(component, masters), blockage) for blockage in layout["blockages"])]
    check("cells clear of blockages", not placed, f"{len(placed)} cells in a blockage, such as {placed[:3]}")


def check_pins(layout):
    die = layout["die"]
    wrong = []
    count = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        x, y = pin["at"] or (None, None)
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        count += 1
        if side != wanted:
            wrong.append(f"{name} on {side}")
    check("pin sides", not wrong and count > 0,
          f"{count} pins; lsu_ and l1_ west, l2_ north, apb, clocks, resets and scan south; wrong: {wrong[:4]}")


def check_layers(layout, settings):
    def span(text):
        numbers = [int(number) for number in re.findall(r"M(\d+)", str(text))]
        return min(numbers), max(numbers)

    signal = span(settings.get("signal_layers", "M0"))
    clock = span(settings.get("clock_layers", "M0"))
    supply = settings.get("supply_layers", [])
    check("routing layers", signal[0] >= 1 and signal[1] == SIGNAL_TOP and clock[0] >= 1 and clock[1] <= SIGNAL_TOP
          and supply == SUPPLY_LAYERS,
          f"signals M{signal[0]}-M{signal[1]}, clocks M{clock[0]}-M{clock[1]}, supply {' '.join(supply)}")
    high = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(span(layer)[1] > SIGNAL_TOP for layer in pin["layers"])]
    check("signal pin layers", not high, f"every signal pin on M{SIGNAL_TOP} or below; above: {high[:4]}")
    supply_pins = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    meshes = {net: layout["special"].get(net, set()) for net in ("VDD", "VSS")}
    check("supply layers", all(set(SUPPLY_LAYERS) <= layers for layers in meshes.values())
          and supply_pins == {SUPPLY_LAYERS[-1]},
          f"VDD and VSS meshes on {' and '.join(SUPPLY_LAYERS)}, supply pins on {sorted(supply_pins)}")


# scan chains
def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.nets = layout["nets"]
        self.net_of = {}
        for net, terminals in self.nets.items():
            for inst, pin in terminals:
                self.net_of[inst, pin] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports_in.get(pin) == "INPUT" else "INPUT"
        return self.masters[self.components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net, seen=None):
        """Input pins of non-repeaters that the net reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in self.nets.get(net, []):
            if (inst, pin) in seen or self.direction(inst, pin) == "OUTPUT":
                continue
            seen.add((inst, pin))
            if inst != "PIN" and is_repeater(self.components[inst]["master"]):
                output = next(name for name, way in self.masters[self.components[inst]["master"]]["pins"].items()
                              if way == "OUTPUT")
                found += self.loads(self.net_of.get((inst, output)), seen)
            else:
                found.append((inst, pin))
        return found

    def source(self, inst, pin):
        found = self.driver(self.net_of.get((inst, pin)))
        while found and found[0] != "PIN" and is_repeater(self.components[found[0]]["master"]):
            master = self.masters[self.components[found[0]]["master"]]
            first = next(name for name, way in master["pins"].items() if way == "INPUT" and name not in master["supply"])
            found = self.driver(self.net_of.get((found[0], first)))
        return found

    def clock(self, inst):
        found = self.source(inst, "CLK")
        while found and found[0] != "PIN" and self.components[found[0]]["master"].startswith("ICG"):
            found = self.source(found[0], "CLK")
        return found[1] if found and found[0] == "PIN" else None


def check_chains(layout, masters):
    netlist = Netlist(layout, masters)
    netlist.ports_in = {name: pin["direction"] for name, pin in layout["pins"].items()}
    flops = {name for name, component in netlist.components.items() if is_flop(component["master"])}
    scan = {name for name in flops if netlist.components[name]["master"].startswith("SDF")}

    first_stages = set()
    for name in flops:
        found = netlist.source(name, "D")
        if not found:
            continue
        if found[0] == "PIN" and found[1] in ASYNCHRONOUS_PORTS:
            first_stages.add(name)
        elif found[0] != "PIN" and found[0] in flops and netlist.clock(found[0]) != netlist.clock(name):
            first_stages.add(name)

    chained = defaultdict(int)
    problems = []
    gates = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{index}]"
        if port not in layout["pins"]:
            problems.append(f"no {port}")
            continue
        gate, fault = output_gate(netlist, layout, masters, index)
        if fault:
            problems.append(fault)
            continue
        gates[index] = gate
        net = layout["pins"][port]["net"]
        length = 0
        clocks = set()
        while True:
            loads = netlist.loads(net)
            shifts = [(inst, pin) for inst, pin in loads if pin == "SI" and inst in scan]
            if (gate["name"], gate["tail"]) in loads and not shifts:
                break
            if len(shifts) != 1:
                problems.append(f"chain {index} breaks after {length} flops")
                break
            inst = shifts[0][0]
            chained[inst] += 1
            if chained[inst] > 1:
                problems.append(f"chain {index} loops at {inst}")
                break
            clocks.add(netlist.clock(inst))
            length += 1
            net = netlist.net_of.get((inst, "QN"))
        if clocks and clocks != {clock}:
            problems.append(f"chain {index} runs on {sorted(map(str, clocks))}, not {clock}")
        print(f"      chain {index}: {length} flops on {', '.join(sorted(map(str, clocks)))}")
    missed = scan - set(chained)
    kept_off = first_stages & set(chained)
    check("scan chains", not problems and not missed and len(scan) > 0,
          f"{len(CHAIN_CLOCKS)} chains, {len(chained)} of {len(scan)} scan flops stitched; "
          f"problems: {problems[:3]}; unstitched: {sorted(missed)[:3]}")
    check("synchronizers off chains", not kept_off and not (first_stages & scan),
          f"{len(first_stages)} first stages, none swapped or stitched; on chains: {sorted(kept_off)[:3]}")
    apart = {index: gate["apart"] for index, gate in gates.items() if gate["apart"] > GATE_REACH}
    check("scan output gates", len(gates) == len(CHAIN_CLOCKS) and not apart,
          f"{len(gates)} of {len(CHAIN_CLOCKS)} scan outputs are their chain tail ANDed with scan_en ahead of the "
          f"port buffer, the farthest gate {max((g['apart'] for g in gates.values()), default=0):.1f} um from its "
          f"buffer (at most {GATE_REACH} um); apart: {apart}")


def output_gate(netlist, layout, masters, index):
    """the AND at a scan output, its pin on the chain tail and its distance from the port buffer"""
    port = f"scan_out[{index}]"
    if port not in layout["pins"]:
        return None, f"no {port}"
    found = netlist.driver(layout["pins"][port]["net"])
    repeaters = []
    while found and found[0] != "PIN" and is_repeater(netlist.components[found[0]]["master"]):
        repeaters.append(found[0])
        found = netlist.source(found[0], "A")
    if not found or found[0] == "PIN" or not netlist.components[found[0]]["master"].startswith("AND2"):
        return None, f"{port} is not driven by an AND, but by {found}"
    name = found[0]
    if not repeaters or netlist.components[repeaters[0]]["master"].startswith("INV"):
        return None, f"{port} has no buffer between its gate {name} and the port"
    inverters = sum(netlist.components[inst]["master"].startswith(("INV", "CKINV")) for inst in repeaters)
    if inverters % 2:
        return None, f"{port} inverts the output of its gate {name}"
    enables = [pin for pin in ("A", "B") if netlist.source(name, pin) == ("PIN", "scan_en")]
    if len(enables) != 1:
        return None, f"{port}: gate {name} has scan_en on {len(enables)} inputs"
    gate_box = box_of(netlist.components[name], masters)
    buffer_box = box_of(netlist.components[repeaters[-1]], masters)
    apart = max(0.0, max(gate_box[0], buffer_box[0]) - min(gate_box[2], buffer_box[2])) + \
        max(0.0, max(gate_box[1], buffer_box[1]) - min(gate_box[3], buffer_box[3]))
    return {"name": name, "tail": "B" if enables[0] == "A" else "A", "apart": apart}, None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan after the scan swap (default: scan_swap.def beside the placed DEF)")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.tcl"), help="flow settings")
    parser.add_argument("--layout", choices=[name for name in TARGET_UTILIZATIONS if name], help="a layout variant, whose own settings are read over the shared ones")
    arguments = parser.parse_args()

    settings = read_settings(Path(arguments.config))
    if arguments.layout:
        settings.update(read_settings(Path(arguments.config).parent / arguments.layout / "config.tcl"))
    platform = Path(settings["platform"])
    masters = {}
    for lef in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + \
            [platform / "lef" / f"{master}.lef" for master in (data_master(settings), TAG, WARP_TRAINER, IW_TRAINER)]:
        read_lef(lef, masters)

    placed = read_def(arguments.placed)
    floorplan_path = arguments.floorplan or str(Path(arguments.placed).with_name("scan_swap.def"))
    floorplan = read_def(floorplan_path)
    core = core_of(placed, masters)
    target = TARGET_UTILIZATIONS[arguments.layout]

    check_outline(placed, settings, core, target)
    check_utilization(floorplan, masters, target)
    check_macros(placed, masters, settings, core, arguments.layout)
    check_keepouts(placed, masters, settings, core)
    check_pins(placed)
    check_layers(placed, settings)
    check_chains(placed, masters)

    print(f"{len(failures)} checks failed" if failures else "all floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError, AttributeError, StopIteration) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BITS = 8
MACROS = ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def pair_of(bit):
    prefix = f"u_apb_regs.g_metal_revision[{bit}].u_tie"
    return f"{prefix}.u_tie_high", f"{prefix}.u_tie_low"


def bit_net(bit):
    return f"u_apb_regs.metal_revision[{bit}]"


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_lefs(platform):
    pins = {}
    sizes = {}
    files = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + [platform / "lef" / f"{m}.lef" for m in MACROS]
    for lef in files:
        master = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module[1]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body):
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements are not read")
    instances = {}
    for item in re.finditer(r"\b([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S):
        master, name, connections = item.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        raise ValueError(f"{path}: no instances in {top}")
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise ValueError(f"{name}: no LEF view of {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def inputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"]

    def register_of(self, port):
        """The register whose output reaches the port through buffers and inverters."""
        net = port
        for _ in range(64):
            if net not in self.driver:
                return None, f"{net} has no driving cell"
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if FLOP.match(master):
                return name, None
            if not REPEATER.match(master):
                return None, f"{port} is driven by {name} ({master}), not by a register"
            net = self.inputs(name)[0]
        return None, f"{port} runs through 64 repeaters"

    def cone(self, net):
        """Nets in the logic cone of a net, stopping at registers, macros, ties and ports."""
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            master = self.instances[name][0]
            if FLOP.match(master) or master in MACROS or master.startswith("TIE"):
                continue
            for upstream in self.inputs(name):
                if upstream not in seen:
                    seen.add(upstream)
                    pending.append(upstream)
        return seen


def check_netlist(path, top, directions, faults, revision=None):
    ports, instances = read_netlist(path, top)
    netlist = Netlist(ports, instances, directions)
    for bit in range(BITS):
        port = f"apb_prdata[{bit}]"
        net = bit_net(bit)
        if ports.get(port) != "output":
            faults.append(f"{path}: no output port {port}")
            continue
        register, problem = netlist.register_of(port)
        if problem:
            faults.append(f"bit {bit}: {problem}")
        else:
            data = instances[register][1].get("D")
            cone = netlist.cone(data) if data else set()
            if net not in cone:
                faults.append(f"bit {bit}: {net} does not reach {register}/D, which drives {port}")
            else:
                print(f"bit {bit}: {port} is driven by {register}, whose D reads {net} through logic")

        cells = []
        for name, kind in zip(pair_of(bit), ("TIEHI", "TIELO")):
            if name not in instances:
                faults.append(f"bit {bit}: {name} is missing")
            elif not instances[name][0].startswith(kind):
                faults.append(f"bit {bit}: {name} is {instances[name][0]}, not a {kind} cell")
            else:
                cells.append(name)
        if len(cells) < 2:
            continue
        outputs = {name: next(iter(instances[name][1].values()), None) for name in cells}
        wired = [name for name in cells if outputs[name] == net]
        spare = [name for name in cells if outputs[name] != net]
        if len(wired) != 1:
            faults.append(f"bit {bit}: {net} is driven by {len(wired)} of its tie cells")
        elif revision is not None and not instances[wired[0]][0].startswith("TIEHI" if revision >> bit & 1 else "TIELO"):
            wanted = "TIEHI" if revision >> bit & 1 else "TIELO"
            faults.append(f"bit {bit}: {net} reads its {instances[wired[0]][0][:5]}, metal revision {revision:#04x} "
                          f"wants its {wanted}")
        elif spare and outputs[spare[0]] is not None and netlist.loads.get(outputs[spare[0]]):
            faults.append(f"bit {bit}: {spare[0]} has loads on {outputs[spare[0]]}")
        else:
            print(f"bit {bit}: {wired[0].rsplit('.', 1)[1]} drives {net}, {spare[0].rsplit('.', 1)[1]} stands by unloaded")


def check_layout(path, sizes, faults):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        components[name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
    if not components:
        raise ValueError(f"{path}: no placed components")
    for bit in range(BITS):
        cells = [components.get(name) for name in pair_of(bit)]
        if None in cells:
            faults.append(f"bit {bit}: a tie cell is not placed in {path}")
            continue
        (high, _, high_x, high_y, high_orient), (low, _, low_x, low_y, low_orient) = cells
        left, right = sorted([(high_x, sizes[high][0]), (low_x, sizes[low][0])])
        gap = right[0] - left[0] - left[1]
        if abs(high_y - low_y) > 1e-3 or abs(gap) > 1e-3:
            faults.append(f"bit {bit}: tie cells at ({high_x:.3f}, {high_y:.3f}) and ({low_x:.3f}, {low_y:.3f}), "
                          f"not side by side")
        else:
            print(f"bit {bit}: tie cells side by side at ({min(high_x, low_x):.3f}, {low_y:.3f}), {cells[0][1].lower()}")


def main():
    parser = argparse.ArgumentParser(description="the metal revision bits: each read by its apb_prdata register, "
                                                 "and both cells of each tie pair kept and placed side by side")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", default="l1pf")
    parser.add_argument("--metal-revision", type=lambda text: int(text, 0),
                        help="the value that the tie pairs must give, such as 0x01")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", ROOT / "build" / "platform" / "asap7"))
    directions, sizes = read_lefs(platform)
    faults = []
    check_netlist(arguments.netlist, arguments.top, directions, faults, arguments.metal_revision)
    if arguments.def_file:
        check_layout(arguments.def_file, sizes, faults)
    for fault in faults:
        print(f"FAIL  {fault}")
    inputs = arguments.netlist + (f" and {arguments.def_file}" if arguments.def_file else "")
    value = "" if arguments.metal_revision is None else f", metal revision {arguments.metal_revision:#04x}"
    print(f"revision: {len(faults)} faults in {inputs}" if faults
          else f"revision: every bit read and every pair in place in {inputs}{value}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError, AttributeError, IndexError, StopIteration) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)

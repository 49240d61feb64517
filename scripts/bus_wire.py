#!/usr/bin/env python3
"""Routed wire of the data array's buses in a final DEF.

Nets are grouped by the data macro pins that they reach (write data, read
data, address and control) and by the ports of the two 512-bit buses; a net
counts once, in the first group that takes it. The wire of a net is the
length of its routed segments, vias left out.
"""

import argparse
import re
import sys

GROUPS = [
    ("data macro write data", lambda pins, ports: any(pin == "wd_in" for _, pin in pins)),
    ("data macro read data", lambda pins, ports: any(pin == "rd_out" for _, pin in pins)),
    ("data macro address and control", lambda pins, ports: bool(pins)),
    ("l2_fill_data ports", lambda pins, ports: any(port.startswith("l2_fill_data") for port in ports)),
    ("l1_fill_data ports", lambda pins, ports: any(port.startswith("l1_fill_data") for port in ports)),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macro", required=True, help="master of the data macros")
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"bus_wire: no COMPONENTS section in {args.def_file}")
    components = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+) ", section[1], re.M)}
    data = {name for name, master in components.items() if master == args.macro}
    if not data:
        sys.exit(f"bus_wire: no {args.macro} in {args.def_file}")
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"bus_wire: no NETS section in {args.def_file}")

    totals = {name: [0, 0.0] for name, _ in GROUPS}
    all_wire = 0.0
    for statement in nets[1].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        pins = [(inst.replace("\\", ""), re.sub(r"\[\d+\]$", "", pin)) for inst, pin in terminals if inst.replace("\\", "") in data]
        ports = [pin for inst, pin in terminals if inst == "PIN"]
        length = 0.0
        for segment in re.split(r"\bNEW\b", routing):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        length /= scale
        all_wire += length
        for name, test in GROUPS:
            if test(pins, ports):
                totals[name][0] += 1
                totals[name][1] += length
                break
    if all_wire <= 0:
        sys.exit(f"bus_wire: no routed wire in {args.def_file}")
    print(f"routed wire of {args.def_file}, vias left out")
    print(f"{'group':34s} {'nets':>6s} {'wire um':>10s}")
    for name, (count, length) in totals.items():
        print(f"{name:34s} {count:6d} {length:10.0f}")
    print(f"{'all nets':34s} {'':6s} {all_wire:10.0f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the connection list of metal revision 1 from the base's routed netlist and DEF."""
import argparse
import math
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK"}
SPARE = re.compile(r"^spare_x(\d+)_y(\d+)_(\w+)$")
CHAINS = 9

# spare ANDs for the scan outputs: an AND2, or an AO22 whose second product
# stays on its tie, from the groups of the two rows nearest the south edge
GATES = {"and2": ("A", "B"), "ao22": ("A1", "A2")}
GATE_ROWS = (0, 1)

QUIET = """
# quiet period of 1,152 cycles
# _06234_ and _06231_ are the inverted outputs of quiet_count[10] and [7], so
# the new quiet is their OR and its complement their NOR. Synthesis reads
# quiet as _06234_ and its complement as _11651_; the loads that compute
# count bits 0 to 9 and cand_ready move to the new nets, while bit 10's own
# gate (_51410_) and the scan link keep the count bit, since bit 10's next
# state is the same with either end
disconnect spare_x3_y3_or2 A
disconnect spare_x3_y3_or2 B
connect spare_x3_y3_or2 A _06234_
connect spare_x3_y3_or2 B _06231_
connect spare_x3_y3_or2 Y eco_quiet
disconnect spare_x3_y3_nor2_0 A
disconnect spare_x3_y3_nor2_0 B
connect spare_x3_y3_nor2_0 A _06234_
connect spare_x3_y3_nor2_0 B _06231_
connect spare_x3_y3_nor2_0 Y eco_quiet_n
disconnect _40205_ A
connect _40205_ A eco_quiet
disconnect _40595_ B2
connect _40595_ B2 eco_quiet
disconnect _51392_ B3
connect _51392_ B3 eco_quiet
disconnect _51406_ B2
connect _51406_ B2 eco_quiet
disconnect _38248_ C
connect _38248_ C eco_quiet_n
disconnect _40595_ C2
connect _40595_ C2 eco_quiet_n
disconnect _51392_ A3
connect _51392_ A3 eco_quiet_n
disconnect _51393_ A1
connect _51393_ A1 eco_quiet_n
disconnect _51406_ C2
connect _51406_ C2 eco_quiet_n

# metal revision 1: bit 0 moves from its TIELO to its TIEHI, and the TIELO
# takes the TIEHI's empty net, so that both cells keep a connection
disconnect u_apb_regs.g_metal_revision\\[0\\].u_tie.u_tie_low L
disconnect u_apb_regs.g_metal_revision\\[0\\].u_tie.u_tie_high H
connect u_apb_regs.g_metal_revision\\[0\\].u_tie.u_tie_high H u_apb_regs.metal_revision\\[0\\]
connect u_apb_regs.g_metal_revision\\[0\\].u_tie.u_tie_low L _35058_
"""


def plain(name):
    return name.strip().removeprefix("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"^\s*module\s+\S+\s*\(.*?\)\s*;", text, re.M | re.S)
    body = text[header.end():text.find("endmodule", header.end())]
    cells, drivers, loads = {}, {}, {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise ValueError(f"{path}: no cells read")
    return cells, drivers, loads


def read_places(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", section):
        places[match[1].replace("\\", "")] = (int(match[2]) / scale, int(match[3]) / scale)
    return places


def true_scan_enable_nets(cells, loads):
    """the nets that carry scan_en without inversion, through its buffers and inverters"""
    found = []
    pending = [("scan_en", 0)]
    while pending:
        net, inversions = pending.pop()
        if inversions % 2 == 0:
            found.append(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "A" and re.match(r"^(BUF|HB)", master):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and re.match(r"^INV", master):
                pending.append((pins["Y"], inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description="write metal revision 1's connection list for a base layout")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    cells, drivers, loads = read_netlist(arguments.netlist)
    places = read_places(arguments.def_file)

    # each scan output's port buffer and the chain tail net at its input
    outputs = {}
    for name, (master, pins) in cells.items():
        for index in range(CHAINS):
            if pins.get("Y") == f"scan_out[{index}]":
                outputs[index] = (name, pins["A"])
    if len(outputs) != CHAINS:
        raise ValueError(f"found the port buffers of {sorted(outputs)} only")

    gates = []
    for name in cells:
        match = SPARE.match(name)
        if match and int(match[2]) in GATE_ROWS and match[3] in GATES:
            gates.append(name)

    # each output takes the free gate that lengthens the path from its tail to its buffer least
    def detour(index, gate):
        buffer, tail = outputs[index]
        source = places[drivers[tail][0]]
        return (math.dist(source, places[gate]) + math.dist(places[gate], places[buffer])
                - math.dist(source, places[buffer]))

    assigned = {}
    for cost, index, gate in sorted((detour(index, gate), index, gate) for index in outputs for gate in gates):
        if index in assigned or gate in assigned.values():
            continue
        assigned[index] = gate

    enables = true_scan_enable_nets(cells, loads)
    lines = ["# metal revision 1 on base revision 1",
             "# written by scripts/plan_metal1.py from the base's routed netlist and DEF",
             "#",
             "# scan outputs held low outside shift: each chain tail goes through a spare",
             "# AND (an AO22 with its other product tied low serves as one) with the",
             "# nearest net that carries scan_en true, and on to the port's output",
             "# buffer, which stays"]
    for index in sorted(assigned):
        gate = assigned[index]
        buffer, tail = outputs[index]
        first, second = GATES[SPARE.match(gate)[3]]
        near = min((math.dist(places[name], places[gate]), net) for net in enables
                   for name, _ in loads.get(net, []) if name in places)[1]
        lines += ["", f"# scan_out[{index}]",
                  f"disconnect {gate} {first}", f"disconnect {gate} {second}",
                  f"connect {gate} {first} {tail}", f"connect {gate} {second} {near}",
                  f"connect {gate} Y eco_scan_out_{index}",
                  f"disconnect {buffer} A", f"connect {buffer} A eco_scan_out_{index}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n" + QUIET)
    print(f"wrote {arguments.out}: {len(assigned)} scan outputs gated")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"plan_metal1: {error!r}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2x")
AND_OR_GATE = re.compile(r"^AO22x")
TIE_LOW = re.compile(r"^TIELO")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
CELL_PORT = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
CELL_MODULE = re.compile(r"^module\s+([\w$]+)\s*\((.*?)^endmodule", re.M | re.S)


def plain(name):
    # netlists escape a name with a backslash and a space, the stitch record escapes its brackets
    return name.strip().removeprefix("\\").replace("\\[", "[").replace("\\]", "]").strip()


class Netlist:
    def __init__(self, path, cell_models):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        header = re.search(r"^\s*module\s+\S+\s*\(.*?\)\s*;", text, re.M | re.S)
        if not header:
            raise ValueError(f"{path}: no module header")
        body = text[header.end():text.find("endmodule", header.end())]

        self.directions = {}
        for match in CELL_MODULE.finditer(cell_models.read_text()):
            self.directions[match[1]] = dict((pin, kind) for kind, pin in
                                             ((m[1], m[2]) for m in CELL_PORT.finditer(match[2])))

        self.inputs, self.outputs = set(), set()
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

        self.cells, self.pins, self.driver, self.loads = {}, {}, {}, {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {pin: plain(net) for pin, net in PIN.findall(connections)}
            self.pins[name] = pins
            for pin, net in pins.items():
                if net.startswith("{") or not net:
                    continue
                if self.directions.get(cell, {}).get(pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(body):
            self.driver[plain(target)] = ("assign", plain(source))

    def source_of(self, net, through_clock_gates=False):
        """follow a net back through buffers and inverters; give its source and the inversions on the way"""
        inversions = 0
        seen = set()
        while True:
            if net in self.inputs:
                return ("port", net), inversions
            if net not in self.driver:
                return ("undriven", net), inversions
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            if name in seen:
                return ("loop", name), inversions
            seen.add(name)
            cell = self.cells[name]
            if BUFFER.match(cell):
                net = self.pins[name]["A"]
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pins[name]["A"]
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = self.pins[name]["CLK"]
            else:
                return (name, pin), inversions


def read_record(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 4:
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif line.startswith(" ") and current is not None and len(words) == 1:
            chains[current]["flops"].append(plain(words[0]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} names {len(chain['flops'])} flops and gives {chain['length']}")
    return chains


def output_gate(netlist, index):
    """the AND of a chain tail with scan_en at scan output index: the gate, the tail net and the inverters
    between gate and port, or a fault"""
    output = f"scan_out[{index}]"
    (name, pin), inversions = netlist.source_of(output)
    if name in ("port", "undriven", "loop"):
        return None, f"chain {index}: {output} is not gated with scan_en, it comes from {name} {pin}"
    cell = netlist.cells[name]
    if not (AND_GATE.match(cell) or AND_OR_GATE.match(cell)) or pin != "Y":
        return None, f"chain {index}: {output} is not gated with scan_en, it comes from {cell} {name} pin {pin}"
    if inversions % 2:
        return None, f"chain {index}: {output} inverts the output of {cell} {name}"

    # an AO22 serves as the AND when one of its products has an input tied low
    gate_pins = ("A", "B")
    if AND_OR_GATE.match(cell):
        def tied_low(gate_pin):
            (source, source_pin), source_inversions = netlist.source_of(netlist.pins[name].get(gate_pin, ""))
            return (source not in ("port", "undriven", "loop") and TIE_LOW.match(netlist.cells[source])
                    and source_inversions % 2 == 0)
        if tied_low("B1") or tied_low("B2"):
            gate_pins = ("A1", "A2")
        elif tied_low("A1") or tied_low("A2"):
            gate_pins = ("B1", "B2")
        else:
            return None, f"chain {index}: {cell} {name} at {output} has no product tied low, so it is no AND"

    enables, tails = [], []
    for gate_pin in gate_pins:
        source, enable_inversions = netlist.source_of(netlist.pins[name].get(gate_pin, ""))
        if source == ("port", "scan_en"):
            enables.append((gate_pin, enable_inversions))
        else:
            tails.append(gate_pin)
    if len(enables) != 1:
        pins = "both inputs" if enables else "neither input"
        return None, f"chain {index}: {cell} {name} at {output} has scan_en on {pins}"
    if enables[0][1] % 2:
        return None, f"chain {index}: {cell} {name} at {output} takes scan_en inverted on pin {enables[0][0]}"
    return (name, netlist.pins[name][tails[0]], inversions), None


def trace(netlist, chain_count):
    faults = []
    chains = {}
    for index in range(chain_count):
        flops, inverters, gate = [], 0, None
        net = f"scan_out[{index}]"
        if net not in netlist.outputs:
            faults.append(f"chain {index}: no port {net}")
            continue
        # every scan output is gated, and the chain is traced on from the gate's other input
        found, fault = output_gate(netlist, index)
        if fault:
            faults.append(fault)
        else:
            gate, net, inverters = found
        while True:
            (name, pin), inversions = netlist.source_of(net)
            inverters += inversions
            if name == "port":
                if pin != f"scan_in[{index}]":
                    faults.append(f"chain {index}: reaches input {pin}, not scan_in[{index}]")
                break
            if name in ("undriven", "loop") or not SCAN_FLOP.match(netlist.cells[name]) or pin != "QN":
                what = f"{name} {pin}" if name in ("undriven", "loop") else f"{netlist.cells[name]} {name} pin {pin}"
                faults.append(f"chain {index}: broken behind flop {len(flops)} from the output, at {what}")
                break
            if name in flops:
                faults.append(f"chain {index}: loops at {name}")
                break
            flops.append(name)
            net = netlist.pins[name]["SI"]
        flops.reverse()

        clocks = set()
        for name in flops:
            (source, port), _ = netlist.source_of(netlist.pins[name]["CLK"], through_clock_gates=True)
            clocks.add(port if source == "port" else f"{source} {port}")
            (enable, enable_pin), _ = netlist.source_of(netlist.pins[name]["SE"])
            if (enable, enable_pin) != ("port", "scan_en"):
                faults.append(f"chain {index}: scan enable of {name} comes from {enable} {enable_pin}")
        clock = sorted(clocks)[0] if len(clocks) == 1 else None
        if len(clocks) > 1:
            faults.append(f"chain {index}: mixes clocks {', '.join(sorted(clocks))}")
        # every flop inverts once, and so does every inverter on the links between them
        chains[index] = {"clock": clock, "length": len(flops), "inversions": len(flops) + inverters,
                         "inverters": inverters, "gate": gate, "flops": flops}
    return chains, faults


def compare(chains, record):
    faults = []
    for index, expected in sorted(record.items()):
        found = chains.get(index)
        if found is None:
            continue
        if found["clock"] != expected["clock"]:
            faults.append(f"chain {index}: clock {found['clock']}, recorded {expected['clock']}")
        if found["flops"] != expected["flops"]:
            position = next((n for n, (a, b) in enumerate(zip(found["flops"], expected["flops"])) if a != b),
                            min(len(found["flops"]), len(expected["flops"])))
            faults.append(f"chain {index}: {found['length']} flops, recorded {expected['length']}, "
                          f"order departs from the record at position {position}")
    return faults


def command_trace(args):
    netlist = Netlist(args.netlist, args.cell_models)
    record = read_record(args.record) if args.record else None
    chain_count = max(record) + 1 if record else len([n for n in netlist.outputs if n.startswith("scan_out[")])
    chains, faults = trace(netlist, chain_count)
    if record:
        faults += compare(chains, record)

    # coverage of the chains: every scan flop on exactly one, plain flops on none
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    stitched = [name for chain in chains.values() for name in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        faults.append("a flop is on more than one chain")
    unstitched = scan_flops - set(stitched)
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops on no chain, such as {sorted(unstitched)[0]}")
    plain_flops = sum(1 for cell in netlist.cells.values() if PLAIN_FLOP.match(cell))

    # the flush expects the recorded length; the inverters come from the netlist
    expected = {}
    for index in range(chain_count):
        found = chains.get(index, {"length": 0, "inverters": 0, "clock": None})
        length = record[index]["length"] if record else found["length"]
        expected[index] = {"clock": record[index]["clock"] if record else found["clock"], "length": length,
                           "invert": (length + found["inverters"]) % 2}

    args.out.mkdir(parents=True, exist_ok=True)
    summary = {index: {key: value for key, value in chain.items() if key != "flops"} for index, chain in chains.items()}
    (args.out / "chains.json").write_text(json.dumps({"traced": summary, "expected": expected, "faults": faults,
                                                      "scan_flops": len(scan_flops), "plain_flops": plain_flops},
                                                     indent=1) + "\n")
    (args.out / "chain_order.txt").write_text("".join(
        f"chain {index} {chain['clock']} {chain['length']}\n" + "".join(f"  {name}\n" for name in chain["flops"])
        for index, chain in sorted(chains.items())))
    lengths = ", ".join(str(expected[index]["length"]) for index in range(chain_count))
    inverts = ", ".join(str(expected[index]["invert"]) for index in range(chain_count))
    (args.out / "scan_chains_pkg.sv").write_text(
        "// written by scripts/scan_chains.py\n"
        "package scan_chains_pkg;\n"
        f"  localparam int NUM_CHAINS = {chain_count};\n"
        f"  localparam int LENGTH [NUM_CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [NUM_CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")

    for index, chain in sorted(chains.items()):
        gate = f"  gated by {netlist.cells[chain['gate']]} {chain['gate']}" if chain["gate"] else ""
        print(f"chain {index}  {chain['clock'] or '-':9} {chain['length']:5} flops  "
              f"{chain['inverters']} inverters  {'inverting' if chain['inversions'] % 2 else 'non-inverting'}{gate}")
    print(f"{len(scan_flops)} scan flops, {len(stitched)} on chains; {plain_flops} plain flops off the chains")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print(f"trace passed: {chain_count} chains match {args.record or 'the netlist'}, each scan output gated with scan_en")


def command_swap(args):
    """copy a netlist with the scan inputs of two flops swapped, each named by chain and position"""
    record = read_record(args.record)
    places = []
    for line in args.case.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            chain, position = (int(word) for word in line.split())
            places.append(record[chain]["flops"][position])
    if len(places) != 2:
        raise ValueError(f"{args.case} must name two flops")

    text = args.netlist.read_text()
    spans = []
    for flop in places:
        escaped = re.escape("\\" + flop + " ") + "|" + re.escape(flop)
        match = re.search(rf"^\s*SDFH\w+\s+(?:{escaped})\s*\(.*?\.SI\(\s*(\\\S+ |[^()\s]*)\s*\)", text, re.M | re.S)
        if not match:
            raise ValueError(f"no scan flop {flop} in {args.netlist}")
        spans.append(match.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first, second = text[first_start:first_end], text[second_start:second_end]
    edited = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    args.output.write_text(edited)
    print(f"swapped the scan inputs of {places[0]} ({first.strip()}) and {places[1]} ({second.strip()})")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace", help="trace every chain, compare it with the stitch record")
    tracing.add_argument("netlist", type=pathlib.Path)
    tracing.add_argument("--cell-models", required=True, type=pathlib.Path, help="cell models, for pin directions")
    tracing.add_argument("--record", type=pathlib.Path, help="the chain order that the stitch stage wrote")
    tracing.add_argument("--out", required=True, type=pathlib.Path)
    tracing.set_defaults(run=command_trace)

    swapping = commands.add_parser("swap", help="write a copy with two scan connections swapped")
    swapping.add_argument("netlist", type=pathlib.Path)
    swapping.add_argument("case", type=pathlib.Path, help="two lines of chain and position")
    swapping.add_argument("--record", required=True, type=pathlib.Path)
    swapping.add_argument("-o", "--output", required=True, type=pathlib.Path)
    swapping.set_defaults(run=command_swap)

    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        # exit 1 is kept for faults in the chains
        print(f"scan chains could not be read: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()

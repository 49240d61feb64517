#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

from scan_chains import read_record

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def read_def(path):
    text = path.read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    for item in section[1].split(";"):
        words = item.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS")
    for item in section[1].split(";"):
        words = item.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    return components, nets


class Layout:
    def __init__(self, path):
        self.components, self.nets = read_def(path)
        self.net_of = {}
        self.driver = {}
        for net, terminals in self.nets.items():
            for inst, pin in terminals:
                self.net_of[inst, pin] = net
                if inst != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                elif inst == "PIN" and net not in self.driver:
                    self.driver.setdefault(net, ("PIN", pin))

    def source(self, inst, pin):
        """the cell or port behind an input pin, through repeaters"""
        net = self.net_of.get((inst, pin))
        while net in self.driver:
            found = self.driver[net]
            if found[0] == "PIN" or not REPEATER.match(self.components[found[0]]):
                return found
            net = self.net_of.get((found[0], "A"))
        return None

    def parent(self, net):
        """the clock net one tree level up: the input of the buffer or clock gate that drives it"""
        found = self.driver.get(net)
        if not found or found[0] == "PIN":
            return None
        master = self.components[found[0]]
        return self.net_of.get((found[0], "CLK" if CLOCK_GATE.match(master) else "A"))


def name_in_def(name):
    # the record is read with its escapes taken off; the DEF keeps them
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="hold the scan chains of a layout to a walk of its clock tree")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--record", required=True, type=pathlib.Path)
    parser.add_argument("--farther", type=float, default=0.02,
                        help="share of links whose flops are on neither one leaf nor sibling leaves, at most")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    chains = read_record(args.record)
    faults = []
    kinds = defaultdict(int)
    links = 0
    for index, chain in sorted(chains.items()):
        flops = [name_in_def(name) for name in chain["flops"]]
        missing = [name for name in flops if name not in layout.components]
        if missing:
            faults.append(f"chain {index}: {len(missing)} flops of the record are not in the layout, "
                          f"such as {missing[0]}")
            continue

        # the layout's links follow the record
        expected = ("PIN", f"scan_in[{index}]")
        for position, name in enumerate(flops):
            found = layout.source(name, "SI")
            if found != expected:
                faults.append(f"chain {index}: flop {position} {name} shifts from {found}, the record has {expected}")
                break
            expected = (name, "QN")

        # links by where their clock paths part, and leaves that come back
        leaves = [layout.net_of.get((name, "CLK")) for name in flops]
        seen = set()
        for position, leaf in enumerate(leaves):
            if leaf is None:
                faults.append(f"chain {index}: {flops[position]} has no clock net")
            elif leaf in seen and leaves[position - 1] != leaf:
                faults.append(f"chain {index}: leaf {leaf} comes back at flop {position} {flops[position]}")
            seen.add(leaf)
        for first, second in zip(leaves, leaves[1:]):
            links += 1
            if first == second:
                kinds["leaf"] += 1
            elif layout.parent(first) is not None and layout.parent(first) == layout.parent(second):
                kinds["siblings"] += 1
            else:
                kinds["farther"] += 1

    if not links:
        faults.append("the record has no links")
    bound = int(args.farther * links)
    if kinds["farther"] > bound:
        faults.append(f"{kinds['farther']} links join flops whose leaves are not siblings, the bound is {bound}")
    print(f"{len(chains)} chains, {links} links: {kinds['leaf']} within a leaf, {kinds['siblings']} between sibling "
          f"leaves, {kinds['farther']} farther apart (at most {bound})")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT and {len(faults) - 20} more")
    if faults:
        print(f"scan order FAILED on {args.def_file} with {args.record}")
        sys.exit(1)
    print(f"scan order passed: {args.def_file} follows {args.record}, a walk of the clock tree")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"scan order could not be checked: {error}")
        sys.exit(2)

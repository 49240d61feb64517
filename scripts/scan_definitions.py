#!/usr/bin/env python3
import argparse
import pathlib
import sys

from scan_chains import Netlist, plain, read_record, trace

HEADER = """# scan chains of {top}
# shift with scan_en at 1: each chain loads from scan_in[n] and unloads at scan_out[n] on the rising
# edge of its clock, and scan_out[n] is held at 0 while scan_en is 0. Positions count from scan_in,
# so the head is the first flop loaded and the tail the one that drives scan_out[n]
"""
KEYS = ("clock", "length", "scan_in", "scan_out", "head", "tail")


def write_view(record, top):
    lines = [HEADER.format(top=top)]
    for index, chain in sorted(record.items()):
        flops = chain["flops"]
        lines.append(f"chain {index}")
        lines.append(f"  clock {chain['clock']}")
        lines.append(f"  length {len(flops)}")
        lines.append(f"  scan_in scan_in[{index}]")
        lines.append(f"  scan_out scan_out[{index}]")
        lines.append(f"  head {flops[0]}")
        lines.append(f"  tail {flops[-1]}")
        lines.append("  order")
        lines += [f"    {position} {name}" for position, name in enumerate(flops, 1)]
        lines.append("")
    return "\n".join(lines)


def read_view(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 2 and words[1].isdigit():
            current = chains.setdefault(int(words[1]), {"order": []})
        elif current is None:
            raise ValueError(f"{path}:{number}: unparsed line before the first chain: {line.strip()}")
        elif words[0] in KEYS and len(words) == 2 and words[0] not in current:
            current[words[0]] = plain(words[1])
        elif words == ["order"]:
            continue
        elif len(words) == 2 and words[0].isdigit() and int(words[0]) == len(current["order"]) + 1:
            current["order"].append(plain(words[1]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise ValueError(f"{path} defines no chain")
    for index, chain in chains.items():
        missing = [key for key in KEYS if key not in chain]
        if missing:
            raise ValueError(f"{path}: chain {index} gives no {', '.join(missing)}")
    return chains


def compare(view, traced):
    """each chain of the view against the chain traced in the netlist, and the view against itself"""
    faults = []
    for index, chain in sorted(view.items()):
        order = chain["order"]
        if str(len(order)) != chain["length"]:
            faults.append(f"chain {index}: length {chain['length']}, the order has {len(order)}")
        if order and chain["head"] != order[0]:
            faults.append(f"chain {index}: head {chain['head']}, the order starts at {order[0]}")
        if order and chain["tail"] != order[-1]:
            faults.append(f"chain {index}: tail {chain['tail']}, the order ends at {order[-1]}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index}: ports {chain['scan_in']} and {chain['scan_out']}")
        found = traced.get(index)
        if found is None:
            faults.append(f"chain {index}: in the view, not in the netlist")
            continue
        if chain["clock"] != found["clock"]:
            faults.append(f"chain {index}: clock {chain['clock']}, the netlist has {found['clock']}")
        if order != found["flops"]:
            position = next((number for number, (a, b) in enumerate(zip(order, found["flops"]), 1) if a != b),
                            min(len(order), len(found["flops"])) + 1)
            faults.append(f"chain {index}: order departs from the netlist at position {position} "
                          f"({len(order)} flops in the view, {len(found['flops'])} in the netlist)")
    for index in sorted(set(traced) - set(view)):
        faults.append(f"chain {index}: in the netlist, not in the view")
    return faults


def command_write(args):
    record = read_record(args.record)
    if not record:
        raise ValueError(f"{args.record} records no chain")
    args.output.write_text(write_view(record, args.top))
    print(f"{len(record)} chains of {sum(len(chain['flops']) for chain in record.values())} flops written to {args.output}")
    return 0


def command_check(args):
    view = read_view(args.view)
    netlist = Netlist(args.netlist, args.cell_models)
    count = len([name for name in netlist.outputs if name.startswith("scan_out[")])
    if not count:
        raise ValueError(f"{args.netlist} has no scan_out port")
    traced, faults = trace(netlist, count)
    faults += compare(view, traced)
    for index, chain in sorted(view.items()):
        print(f"chain {index}  {chain['clock']:9} {chain['length']:>5} flops  head {chain['head']}  tail {chain['tail']}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"scan view FAILED: {len(faults)} faults in {args.view} against {args.netlist}")
        return 1
    print(f"scan view: {len(view)} chains of {args.view} traced in {args.netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="the scan chain definitions of the hand-off")
    commands = parser.add_subparsers(dest="command", required=True)

    writing = commands.add_parser("write", help="write the definitions from the stitch record")
    writing.add_argument("record", type=pathlib.Path)
    writing.add_argument("--top", default="l1pf")
    writing.add_argument("-o", "--output", required=True, type=pathlib.Path)
    writing.set_defaults(run=command_write)

    checking = commands.add_parser("check", help="trace each chain in a netlist and compare it with the definitions")
    checking.add_argument("view", type=pathlib.Path)
    checking.add_argument("--netlist", required=True, type=pathlib.Path)
    checking.add_argument("--cell-models", required=True, type=pathlib.Path, help="cell models, for pin directions")
    checking.set_defaults(run=command_check)

    args = parser.parse_args()
    try:
        sys.exit(args.run(args))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan view FAILED: the check could not run: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()

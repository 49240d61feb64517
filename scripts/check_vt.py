#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\\?\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="threshold flavours of the cells in a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    counts = collections.Counter()
    not_lvt = collections.Counter()
    for cell, flavour in INSTANCE.findall(open(args.netlist).read()):
        if PHYSICAL.match(cell):
            continue
        counts[FLAVOURS[flavour]] += 1
        if SEQUENTIAL.match(cell) and flavour != "L":
            not_lvt[f"{cell}_ASAP7_75t_{flavour}"] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"error: no standard cells found in {args.netlist}")
    for name in FLAVOURS.values():
        print(f"{name:5} {counts[name]:7} {100 * counts[name] / total:5.1f}%")

    slvt_pct = 100 * counts["SLVT"] / total
    problems = []
    if slvt_pct > args.max_slvt_pct:
        problems.append(f"SLVT is {slvt_pct:.1f}% of {total} cells, over {args.max_slvt_pct}%")
    if not_lvt:
        problems.append("flops, latches or clock gates not in LVT: " + ", ".join(f"{n} {c}" for c, n in not_lvt.most_common()))
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()

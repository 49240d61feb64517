#!/usr/bin/env python3
"""Copy a LEF abstract with the shapes of one pin moved along y."""

import argparse
import re
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pin")
    parser.add_argument("distance", type=Decimal)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    name = re.escape(args.pin)
    found = list(re.finditer(rf"^\s*PIN {name}\s*$.*?^\s*END {name}\s*$", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"move_lef_pin: {len(found)} sections for pin {args.pin} in {args.lef}")
    section = found[0][0]

    def moved(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.group(1).split())
        return f"RECT {x0} {y0 + args.distance} {x1} {y1 + args.distance} ;"

    section, count = re.subn(r"RECT\s+((?:-?[\d.]+\s+){3}-?[\d.]+)\s*;", moved, section)
    if count == 0:
        sys.exit(f"move_lef_pin: pin {args.pin} has no RECT")
    with open(args.output, "w") as file:
        file.write(text[:found[0].start()] + section + text[found[0].end():])


if __name__ == "__main__":
    main()

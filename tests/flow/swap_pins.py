#!/usr/bin/env python3
"""Copy a DEF with the placements of two pins exchanged."""

import argparse
import re
import sys


def placement(text, section, name):
    entry = re.compile(rf"^\s*- {re.escape(name)}\s.*?;", re.M | re.S)
    found = list(entry.finditer(text, *section))
    if len(found) != 1:
        sys.exit(f"swap_pins: {len(found)} entries for pin {name}")
    points = list(re.finditer(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+\s+-?\d+)\s*\)", found[0][0]))
    if len(points) != 1:
        sys.exit(f"swap_pins: pin {name} has {len(points)} placements")
    start = found[0].start() + points[0].start(1)
    return start, start + len(points[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.first == args.second:
        sys.exit("swap_pins: two different pins are needed")
    with open(args.def_file, newline="") as file:
        text = file.read()
    pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit(f"swap_pins: no PINS section in {args.def_file}")
    section = (pins.start(), pins.end())

    first, second = sorted([placement(text, section, args.first), placement(text, section, args.second)])
    if text[first[0]:first[1]] == text[second[0]:second[1]]:
        sys.exit(f"swap_pins: {args.first} and {args.second} stand at the same place")
    text = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
            + text[first[0]:first[1]] + text[second[1]:])
    with open(args.output, "w", newline="") as out:
        out.write(text)


if __name__ == "__main__":
    main()

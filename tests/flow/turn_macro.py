#!/usr/bin/env python3
"""Copy a DEF with the last instance of a macro master mirrored back to R0."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("master")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    pattern = re.compile(rf"^(\s*- \S+ {re.escape(args.master)} .*?\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\w+)", re.M)
    found = list(pattern.finditer(text))
    if not found:
        sys.exit(f"turn_macro: no placed {args.master} in {args.def_file}")
    last = found[-1]
    if last.group(2) == "N":
        sys.exit(f"turn_macro: the last {args.master} already stands in R0")
    text = text[:last.start(2)] + "N" + text[last.end(2):]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

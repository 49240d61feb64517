#!/usr/bin/env python3
"""Write a copy of the data array built on the withdrawn 256x128 shape.

The copy keeps every register, address and enable of rtl/l1pf_data_array.sv
and replaces only its macros (eight 256x64, or two 256x256 where the wide
layout's define is given) by four 256x128 macros, so that the block's outputs
can be compared cycle for cycle with the released array. The define is
resolved in the copy. The output is generated, goes to the build folder and is
never committed.
"""

import argparse
import re
import sys

MACRO_BLOCK_START = "  for (genvar m = 0; m < MACROS; m++) begin : g_macro"
MACRO_BLOCK_END = "  // Output pipeline."
MACRO_COUNT = re.compile(r"^  localparam int MACROS = \d+;\n", re.M)
WRAPPERS = ("l1pf_sram_sp", "l1pf_sram_wide")

WIDE_BLOCK = """  // generated: the withdrawn 256x128 shape, four macros behind the same
  // addresses and enables
  for (genvar p = 0; p < 4; p++) begin : g_wide
    fakeram_256x128 u_data (
      .clk    (clk),
      .ce_in  (drain_read || fill_write),
      .we_in  (fill_write),
      .addr_in(pair_addr[p * PAIRS / 4]),
      .wd_in  (write_data[128*p +: 128]),
      .rd_out (read_data[128*p +: 128])
    );
  end

"""


def resolve(text, defines, source):
    """Keep the branch of each `ifdef that the defines select; no nesting."""
    kept = []
    branch = None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        word = line.split()[0] if line.split() else ""
        if word == "`ifdef" or word == "`ifndef":
            if branch is not None:
                sys.exit(f"make_withdrawn_array: nested {word} at {source}:{number}")
            taken = line.split()[1] in defines
            branch = taken if word == "`ifdef" else not taken
        elif word == "`else":
            if branch is None:
                sys.exit(f"make_withdrawn_array: `else outside a branch at {source}:{number}")
            branch = not branch
        elif word == "`endif":
            if branch is None:
                sys.exit(f"make_withdrawn_array: `endif outside a branch at {source}:{number}")
            branch = None
        elif word.startswith("`"):
            sys.exit(f"make_withdrawn_array: directive {word} at {source}:{number} is not handled")
        elif branch is None or branch:
            kept.append(line)
    if branch is not None:
        sys.exit(f"make_withdrawn_array: a branch is left open in {source}")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/l1pf_data_array.sv")
    parser.add_argument("output")
    parser.add_argument("--define", action="append", default=[], help="a define of the design file")
    args = parser.parse_args()

    text = resolve(open(args.source).read(), set(args.define), args.source)
    for marker in (MACRO_BLOCK_START, MACRO_BLOCK_END):
        if text.count(marker) != 1:
            sys.exit(f"make_withdrawn_array: expected one '{marker.strip()}' in {args.source}")
    if len(MACRO_COUNT.findall(text)) != 1:
        sys.exit(f"make_withdrawn_array: expected one macro count in {args.source}")

    start = text.index(MACRO_BLOCK_START)
    end = text.index(MACRO_BLOCK_END)
    wide = text[:start] + WIDE_BLOCK + text[end:]
    wide = MACRO_COUNT.sub("", wide)
    for wrapper in WRAPPERS:
        if wrapper in wide:
            sys.exit(f"make_withdrawn_array: the wrapper {wrapper} is left in the copy")

    with open(args.output, "w") as output:
        output.write(wide)


if __name__ == "__main__":
    main()

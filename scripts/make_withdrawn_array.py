#!/usr/bin/env python3
"""Write a copy of the data array built on the withdrawn 256x128 shape.

The copy keeps every register, address and enable of rtl/l1pf_data_array.sv
and replaces only the eight 256x64 macros by four 256x128 macros, one for
each pair, so that the block's outputs can be compared cycle for cycle with
the released array. The output is generated, goes to the build folder and is
never committed.
"""

import argparse
import sys

MACRO_BLOCK_START = "  for (genvar m = 0; m < MACROS; m++) begin : g_macro"
MACRO_BLOCK_END = "  // Output pipeline."
MACRO_COUNT = "  localparam int MACROS = 8;\n"

WIDE_BLOCK = """  // generated: the withdrawn 256x128 shape, one macro for each pair, behind
  // the same address and enables
  for (genvar p = 0; p < PAIRS; p++) begin : g_wide
    fakeram_256x128 u_data (
      .clk    (clk),
      .ce_in  (drain_read || fill_write),
      .we_in  (fill_write),
      .addr_in(pair_addr[p]),
      .wd_in  (write_data[128*p +: 128]),
      .rd_out (read_data[128*p +: 128])
    );
  end

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/l1pf_data_array.sv")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    for marker in (MACRO_BLOCK_START, MACRO_BLOCK_END, MACRO_COUNT):
        if text.count(marker) != 1:
            sys.exit(f"make_withdrawn_array: expected one '{marker.strip()}' in {args.source}")

    start = text.index(MACRO_BLOCK_START)
    end = text.index(MACRO_BLOCK_END)
    wide = text[:start] + WIDE_BLOCK + text[end:]
    wide = wide.replace(MACRO_COUNT, "")
    if "l1pf_sram_sp" in wide:
        sys.exit("make_withdrawn_array: a 256x64 wrapper is left in the copy")

    with open(args.output, "w") as output:
        output.write(wide)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import BUFFER, INSTANCE, PIN, plain  # noqa: E402

KEYWORDS = ("module", "input", "output", "wire", "assign")


def raw(net):
    # an escaped name needs its closing space back when it is written again
    return net + " " if net.startswith("\\") else net


def read_case(path):
    chains = [int(line.split()[0]) for line in path.read_text().splitlines()
              if line.strip() and not line.lstrip().startswith("#")]
    if len(chains) != 1:
        raise ValueError(f"{path} must name one chain")
    return chains[0]


def main():
    parser = argparse.ArgumentParser(
        description="copy a stitched netlist with every scan output ANDed with scan_en, as metal revision 1 does")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    parser.add_argument("--ungated", type=pathlib.Path, help="a case naming the one chain whose output stays as it is")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = [match for match in INSTANCE.finditer(text) if match[1] not in KEYWORDS]
    if not instances:
        sys.exit(f"{args.netlist}: no cell instances")
    width = re.search(r"^\s*output\s+\[(\d+):0\]\s*scan_out\s*;", text, re.M)
    if not width:
        sys.exit(f"{args.netlist}: no scan_out bus")
    skipped = read_case(args.ungated) if args.ungated else None

    # scan_en after its input buffer, so that the gates hang on the enable's tree as a spare would
    enable = "scan_en"
    for match in instances:
        pins = dict(PIN.findall(match[3]))
        if BUFFER.match(match[1]) and plain(pins.get("A", "")) == "scan_en":
            enable = raw(pins["Y"])
            break

    edits, added = [], []
    for index in range(int(width[1]) + 1):
        port = f"scan_out[{index}]"
        drivers = [match for match in instances
                   if any(plain(net) == port and pin in ("Y", "QN") for pin, net in PIN.findall(match[3]))]
        if len(drivers) != 1:
            sys.exit(f"{args.netlist}: {port} has {len(drivers)} drivers")
        driver = drivers[0]
        if index == skipped:
            print(f"{port}: left ungated, driven by {driver[1]} {plain(driver[2])}")
            continue

        # ahead of an output buffer the gate takes the buffer's input, else the driver's output
        gated = f"eco_scan_gated_{index}"
        body_start = driver.start(3)
        pin = "A" if BUFFER.match(driver[1]) else next(pin for pin, net in PIN.findall(driver[3]) if plain(net) == port)
        connection = re.search(rf"\.{pin}\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", driver[3])
        tail = connection[1]
        edits.append((body_start + connection.start(1), body_start + connection.end(1), gated))
        added.append(f" wire {gated};\n {args.cell} eco_scan_and_{index} (.A({raw(tail.strip())}),\n"
                     f"    .B({enable}),\n    .Y({gated}));\n")
        print(f"{port}: {args.cell} eco_scan_and_{index} of {plain(tail)} and {plain(enable)}, "
              f"into {driver[1]} {plain(driver[2])} pin {pin}")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    first = instances[0].start()
    text = text[:first] + "".join(added) + text[first:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"wrote {args.output}: {len(added)} scan outputs gated")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import INSTANCE, PIN, plain  # noqa: E402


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
        description="copy a stitched netlist with the scan output gate of one chain bypassed")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("case", type=pathlib.Path, help="names the chain whose gate is bypassed")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    chain = read_case(args.case)
    text = args.netlist.read_text()
    gate = f"scan_out_gate_{chain}"
    found = [match for match in INSTANCE.finditer(text) if plain(match[2]) == gate]
    if len(found) != 1:
        sys.exit(f"{args.netlist}: {len(found)} instances named {gate}")
    pins = {pin: net for pin, net in PIN.findall(found[0][3])}
    if not {"A", "B", "Y"} <= set(pins):
        sys.exit(f"{args.netlist}: {gate} is not a two-input gate")
    tail, gated = pins["A"].strip(), pins["Y"].strip()

    # every load of the gate's output takes the chain tail instead
    edits = []
    for match in INSTANCE.finditer(text):
        if match.start() == found[0].start() or match[1] in ("module", "input", "output", "wire", "assign"):
            continue
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", match[3]):
            if plain(pin[2]) == plain(gated):
                edits.append((match.start(3) + pin.start(2), match.start(3) + pin.end(2)))
    if not edits:
        sys.exit(f"{args.netlist}: nothing loads {gate} output {plain(gated)}")
    for start, end in sorted(edits, reverse=True):
        text = text[:start] + raw(tail) + text[end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"scan_out[{chain}]: {gate} bypassed, {len(edits)} load(s) of {plain(gated)} moved to {plain(tail)}")


if __name__ == "__main__":
    main()

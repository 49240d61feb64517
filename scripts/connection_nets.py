#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from scan_chains import INSTANCE, PIN, plain

KEYWORDS = ("module", "input", "output", "wire", "assign")


def read_list(path):
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            changes.append((plain(words[1]), words[2], plain(words[3])))
        elif words[0] == "disconnect" and len(words) == 3:
            changes.append((plain(words[1]), words[2], None))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not changes:
        raise ValueError(f"{path} changes no connection")
    return changes


def read_pins(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    pins = {}
    for cell, name, connections in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            # constants and concatenations are no nets of their own
            pins[plain(name)] = {pin: plain(net) for pin, net in PIN.findall(connections)
                                 if net and not net[0].isdigit() and not net.startswith("{")}
    if not pins:
        raise ValueError(f"{path} has no cell instances")
    return pins


def main():
    parser = argparse.ArgumentParser(
        description="count the nets that a metal change's connection list touches in the base netlist")
    parser.add_argument("connections", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path, help="the base's routed netlist")
    parser.add_argument("-v", "--verbose", action="store_true", help="list the nets")
    args = parser.parse_args()

    try:
        changes = read_list(args.connections)
        pins = read_pins(args.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"connection nets could not be counted: {error}")

    # a moved pin touches the net it leaves as well as the net it joins
    nets = set()
    for instance, pin, net in changes:
        if instance not in pins:
            sys.exit(f"connection nets could not be counted: no instance {instance} in {args.netlist}")
        if pins[instance].get(pin):
            nets.add(pins[instance][pin])
        if net:
            nets.add(net)

    if args.verbose:
        print("\n".join(sorted(nets)), file=sys.stderr)
    print(len(nets))


if __name__ == "__main__":
    main()

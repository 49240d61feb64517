#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="keep an abstract's obstructions and signal pins on the routing layers")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layers", required=True, help="for example M1,M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()
    layers = args.layers.split(",")

    kept = []
    dropped = set()
    blocked = set()
    faults = []
    section = None
    pin = None
    use = "SIGNAL"
    keep = True
    for line in open(args.lef):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["PIN"]:
            section, pin, use = "pin", words[1], "SIGNAL"
        elif words[:1] == ["USE"] and section == "pin":
            use = words[1]
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
            keep = True
        elif words[:2] == ["END", pin] and section == "pin":
            section = None
        elif words[:1] == ["LAYER"] and section == "obs":
            keep = words[1] in layers
            (blocked if keep else dropped).add(words[1])
        elif words[:1] == ["LAYER"] and section == "pin" and use not in ("POWER", "GROUND") and words[1] not in layers:
            faults.append(f"signal pin {pin} on {words[1]}")
        if keep:
            kept.append(line)

    if section is not None:
        faults.append(f"{args.lef} ends inside a {section} section")
    if not blocked:
        faults.append(f"{args.lef} has no obstruction on {args.layers}")
    for fault in faults:
        print(f"abstract: {fault}")
    if faults:
        return 1
    with open(args.out, "w") as out:
        out.writelines(kept)
    print(f"abstract: obstructions kept on {sorted(blocked, key=layers.index)}, dropped on {sorted(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Splice the nets routed in the scratch design into the patched DEF of a metal change.

The scratch DEF must equal the patched one outside its nets, its special
wiring must be what was held before routing, and each routed net must keep
the patched net's connections. Exit 1 on any difference.
"""

import argparse
import sys

import def_text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="DEF of the base with the connections changed and their wires taken off")
    parser.add_argument("held", help="scratch DEF before routing, every other net held as special wiring")
    parser.add_argument("routed", help="scratch DEF after routing")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.rstrip("\n") for line in file if line.strip()]
    try:
        patched = def_text.read_sections(args.patched)
        held = def_text.read_sections(args.held)
        routed = def_text.read_sections(args.routed)
        faults = check(patched, held, routed, changed)
        if faults:
            for fault in faults:
                print(f"splice: {fault}")
            return 1
        spliced = splice(patched, routed, changed)
    except def_text.DefError as error:
        print(f"splice: {error}")
        return 1
    with open(args.output, "w", newline="") as file:
        file.write(spliced)
    print(f"splice: {len(changed)} nets spliced into {args.output}")
    return 0


def check(patched, held, routed, changed):
    faults = []
    outside = [(key, text) for key, text in patched if key not in ("SPECIALNETS", "NETS")]
    if outside != [(key, text) for key, text in routed if key not in ("SPECIALNETS", "NETS")]:
        faults.append("the scratch DEF differs from the patched one outside its nets")
    if def_text.section(held, "SPECIALNETS") != def_text.section(routed, "SPECIALNETS"):
        faults.append("the held wiring changed while routing")
    patched_nets = def_text.net_entries(def_text.section(patched, "NETS"))
    routed_nets = def_text.net_entries(def_text.section(routed, "NETS"))
    routed_special = def_text.net_entries(def_text.section(routed, "SPECIALNETS"))
    patched_special = def_text.net_entries(def_text.section(patched, "SPECIALNETS"))
    if set(patched_nets) | set(patched_special) != set(routed_nets) | set(routed_special):
        faults.append("the scratch DEF has other nets than the patched one")
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            faults.append(f"{name} is missing")
            continue
        if def_text.has_wiring(patched_nets[name]):
            faults.append(f"{name} still has wiring in the patched DEF")
        if def_text.connections(patched_nets[name]) != def_text.connections(routed_nets[name]):
            faults.append(f"{name} has other connections after routing")
    others = [name for name, entry in routed_nets.items() if name not in changed and def_text.has_wiring(entry)]
    if others:
        faults.append(f"{len(others)} held nets have regular wiring in the scratch DEF, such as {others[:3]}")
    return faults


def splice(patched, routed, changed):
    routed_nets = def_text.net_entries(def_text.section(routed, "NETS"))
    parts = []
    for key, text in patched:
        if key == "NETS":
            entries = def_text.net_entries(text)
            for name in changed:
                entries[name] = routed_nets[name]
            lines = text.splitlines(keepends=True)
            text = lines[0] + "".join(entries.values()) + lines[-1]
        parts.append(text)
    return "".join(parts)


if __name__ == "__main__":
    sys.exit(main())

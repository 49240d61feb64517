#!/usr/bin/env python3
"""Hold the signal pins of a layout's DEF to a reference DEF by name, layer, die edge and order along each edge."""

import argparse
import sys

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHOWN_FAULTS = 60


class DefError(Exception):
    pass


def statement_words(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def number(word, path, where):
    try:
        return float(word)
    except ValueError:
        raise DefError(f"{path}: {word!r} in {where} is not a number") from None


# header statements and the PINS section
def read_sections(path):
    die = None
    units = None
    pins = None
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if words[0] in ("DIEAREA", "UNITS"):
                text = line
                while ";" not in text:
                    text += next(lines, ";").split("#", 1)[0]
                if words[0] == "DIEAREA":
                    die = statement_words(text.split(";", 1)[0])[1:]
                else:
                    units = statement_words(text.split(";", 1)[0])
            elif words[0] == "PINS":
                section = [line]
                for line in lines:
                    line = line.split("#", 1)[0]
                    section.append(line)
                    if line.split() == ["END", "PINS"]:
                        break
                else:
                    raise DefError(f"{path}: PINS has no END PINS")
                pins = "".join(section)
                break
    if pins is None:
        raise DefError(f"{path}: no PINS section")
    if not die:
        raise DefError(f"{path}: no DIEAREA ahead of the PINS section")
    return die, units, pins


def read_die(words, path):
    values = [number(word, path, "DIEAREA") for word in words if word not in ("(", ")")]
    if len(values) < 4 or len(values) % 2:
        raise DefError(f"{path}: DIEAREA unreadable: {' '.join(words)}")
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_point(words, index, path, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError(f"{path}: point unreadable in {where}: {' '.join(words[index:index + 4])}")
    return number(words[index + 1], path, where), number(words[index + 2], path, where)


def read_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}: PINS entry unreadable: {' '.join(words[:8])}")
    name = words[1]
    where = f"pin {name}"
    pin = {"use": "SIGNAL", "layers": [], "at": None, "net": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else None
        if keyword in ("NET", "USE", "DIRECTION") and index + 2 < len(words):
            pin[keyword.lower()] = words[index + 2]
        elif keyword in ("LAYER", "POLYGON") and index + 2 < len(words):
            if words[index + 2] not in pin["layers"]:
                pin["layers"].append(words[index + 2])
        elif keyword in PLACEMENTS:
            point = read_point(words, index + 2, path, where)
            if pin["at"] is None:
                pin["at"] = point
        elif keyword is None:
            raise DefError(f"{path}: {where} ends in a bare +")
        index += 2
    if pin["net"] is None:
        raise DefError(f"{path}: {where} has no NET")
    return name, pin


def read_pins(path):
    die_words, units, text = read_sections(path)
    die = read_die(die_words, path)
    words = statement_words(text)
    if len(words) < 3 or words[2] != ";":
        raise DefError(f"{path}: PINS header unreadable: {' '.join(words[:3])}")
    if words[-2:] != ["END", "PINS"]:
        raise DefError(f"{path}: PINS has no END PINS")
    stated = int(number(words[1], path, "the PINS header"))
    body = words[3:-2]
    if body and body[-1] != ";":
        raise DefError(f"{path}: the last PINS entry has no closing semicolon")
    entries = []
    current = []
    for word in body:
        if word == ";":
            entries.append(current)
            current = []
        else:
            current.append(word)
    if len(entries) != stated:
        raise DefError(f"{path}: PINS states {stated} entries and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name, pin = read_pin(entry, path)
        if name in pins:
            raise DefError(f"{path}: pin {name} given twice")
        pins[name] = pin
    scale = number(units[3], path, "UNITS") if units and len(units) >= 4 else None
    return die, scale, {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


# edges and order
def edge_of(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "north": die[3] - y, "south": y - die[1]}
    return min(EDGES, key=lambda edge: distances[edge])


def along(edge, at):
    return at[1] if edge in ("west", "east") else at[0]


def edge_orders(pins, edges, names):
    orders = {edge: [] for edge in EDGES}
    for name in names:
        orders[edges[name]].append(name)
    for edge, found in orders.items():
        found.sort(key=lambda name: (along(edge, pins[name]["at"]), name))
    return orders


def describe(label, path, die, scale, pins):
    size = f"{(die[2] - die[0]) / scale:.2f} x {(die[3] - die[1]) / scale:.2f} um" if scale \
        else f"{die[2] - die[0]:g} x {die[3] - die[1]:g} database units"
    return f"{label} {path}: die {size}, {len(pins)} signal pins"


def counts(orders):
    return ", ".join(f"{edge} {len(orders[edge])}" for edge in EDGES)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the signal pins of a layout with a reference: the same names, each on the same layer and "
                    "die edge, and the same order along each edge (south to north, west to east); positions may differ.")
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout to hold to it")
    arguments = parser.parse_args()

    try:
        reference_die, reference_scale, reference = read_pins(arguments.reference)
        layout_die, layout_scale, layout = read_pins(arguments.layout)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"pin compare could not read the layouts: {error}")
        return 2
    if not reference:
        print(f"pin compare could not run: {arguments.reference} has no signal pins")
        return 2
    print(describe("reference", arguments.reference, reference_die, reference_scale, reference))
    print(describe("layout", arguments.layout, layout_die, layout_scale, layout))

    # names and placement
    faults = []
    for name in sorted(set(reference) - set(layout)):
        faults.append(f"pin {name}: missing, the reference has it")
    for name in sorted(set(layout) - set(reference)):
        faults.append(f"pin {name}: extra, the reference has no such pin")
    common = sorted(set(reference) & set(layout))
    for name in common:
        if reference[name]["at"] is None:
            faults.append(f"pin {name}: not placed in the reference")
        if layout[name]["at"] is None:
            faults.append(f"pin {name}: not placed")
    placed = [name for name in common if reference[name]["at"] and layout[name]["at"]]

    # layers and edges
    reference_edges = {name: edge_of(pin["at"], reference_die) for name, pin in reference.items() if pin["at"]}
    layout_edges = {name: edge_of(pin["at"], layout_die) for name, pin in layout.items() if pin["at"]}
    for name in common:
        reference_layers, layout_layers = reference[name]["layers"], layout[name]["layers"]
        if sorted(reference_layers) != sorted(layout_layers):
            faults.append(f"pin {name}: layer {' '.join(layout_layers) or 'none'}, "
                          f"the reference has {' '.join(reference_layers) or 'none'}")
    for name in placed:
        if layout_edges[name] != reference_edges[name]:
            faults.append(f"pin {name}: edge {layout_edges[name]}, the reference has {reference_edges[name]}")

    # order along each edge
    # only pins on the same edge in both take part, so that a pin on the wrong edge is reported once and does
    # not shift every pin after it
    kept = [name for name in placed if layout_edges[name] == reference_edges[name]]
    reference_orders = edge_orders(reference, reference_edges, kept)
    layout_orders = edge_orders(layout, layout_edges, kept)
    for edge in EDGES:
        for position, (expected, found) in enumerate(zip(reference_orders[edge], layout_orders[edge]), 1):
            if expected != found:
                faults.append(f"{edge} edge: order departs from the reference at position {position}: "
                              f"{found} where the reference has {expected}")
                break

    # summary
    for line in faults[:SHOWN_FAULTS]:
        print(line)
    if len(faults) > SHOWN_FAULTS:
        print(f"and {len(faults) - SHOWN_FAULTS} more faults")
    layout_counts = counts(edge_orders(layout, layout_edges, list(layout_edges)))
    reference_counts = counts(edge_orders(reference, reference_edges, list(reference_edges)))
    sides = layout_counts if layout_counts == reference_counts else f"{layout_counts}; the reference has {reference_counts}"
    if faults:
        print(f"pin compare: FAILED, {len(faults)} fault{'s' if len(faults) > 1 else ''} in {len(layout)} signal pins; "
              f"{sides}")
        return 1
    print(f"pin compare: passed, {len(layout)} signal pins on the reference's layers, edges and order; {sides}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

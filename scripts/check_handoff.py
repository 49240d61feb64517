#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("core_clk", "apb_clk")
CLOCK_TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational") + CLOCK_TREE_ARCS
DELAY_TABLES = ("cell_rise", "cell_fall")
CORNERS = ("FF", "TT", "SS")


class ParseError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist: {port bit: direction} of the top module
def netlist_ports(path, top):
    text = open(path).read()
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise ParseError(f"{path}: no module {top}")
    listed = {name.strip() for name in found.group(1).split(",")}
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if name not in listed:
                raise ParseError(f"{path}: {direction} {name} is not in the port list of {top}")
            for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if listed - declared:
        raise ParseError(f"{path}: ports without a direction: {sorted(listed - declared)[:5]}")
    return ports


# abstract: size in microns, and {pin: (direction, use)}
def lef_macro(path, top):
    words = open(path).read().replace(";", " ; ").split()
    size = None
    pins = {}
    index = 0
    while index < len(words) and words[index:index + 2] != ["MACRO", top]:
        index += 1
    if index == len(words):
        raise ParseError(f"{path}: no MACRO {top}")
    index += 2
    pin = None
    while index < len(words):
        word = words[index]
        if word == "SIZE":
            if words[index + 2] != "BY":
                raise ParseError(f"{path}: SIZE of {top} unreadable")
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "PIN" and pin is None:
            pin = words[index + 1]
            pins[pin] = [None, "SIGNAL"]
            index += 2
        elif word == "DIRECTION" and pin is not None:
            pins[pin][0] = words[index + 1].lower()
            index += 2
        elif word == "USE" and pin is not None:
            pins[pin][1] = words[index + 1]
            index += 2
        elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
            index += 2
        elif word == "END" and pin is None and index + 1 < len(words) and words[index + 1] == top:
            break
        else:
            index += 1
    else:
        raise ParseError(f"{path}: MACRO {top} has no END")
    if size is None:
        raise ParseError(f"{path}: MACRO {top} has no SIZE")
    for name, (direction, use) in pins.items():
        if direction is None:
            raise ParseError(f"{path}: pin {name} has no DIRECTION")
    return size, {name: tuple(values) for name, values in pins.items()}


# liberty: a tree of (kind, arguments, attributes, groups)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def liberty_tree(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}: {expected!r} expected, {token!r} found near token {position}")
        position += 1
        return token

    def group_body():
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                take("(")
                arguments = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    attrs, children = group_body()
                    take("}")
                    groups.append((name, arguments, attrs, children))
                else:
                    take(";")
                    attributes[name] = arguments
            else:
                raise ParseError(f"{path}: statement {name!r} unreadable near token {position}")
        return attributes, groups

    kind = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    take("{")
    attributes, groups = group_body()
    take("}")
    if position != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return kind, arguments, attributes, groups


# {pin: direction}, {clock pin: arc count} and {delay arc: first table value}
# of the cell, and the library's name
def liberty_cell(path, top):
    kind, library, _, groups = liberty_tree(path)
    if kind != "library":
        raise ParseError(f"{path}: no library group")
    widths = {}
    for name, arguments, attributes, _ in groups:
        if name == "type":
            widths[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in groups if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {top}")
    pins = {}
    arcs = {}
    delays = {}

    def add_delays(name, timing):
        kind = timing[2].get("timing_type", "combinational")
        if kind not in DELAY_ARCS:
            return
        for table, _, attributes, _ in timing[3]:
            if table not in DELAY_TABLES:
                continue
            values = attributes.get("values")
            if not values:
                raise ParseError(f"{path}: pin {name} has a {table} table without values")
            key = (name, timing[2].get("related_pin", ""), kind, table)
            delays.setdefault(key, []).append(float(values[0].split(",")[0]))

    def add_pin(name, attributes, children, default=None):
        direction = attributes.get("direction", default)
        if direction is None:
            raise ParseError(f"{path}: pin {name} has no direction")
        pins[name] = direction
        for child in children:
            if child[0] != "timing":
                continue
            add_delays(name, child)
            related = child[2].get("related_pin")
            if related is None:
                if child[2].get("timing_type") in CLOCK_TREE_ARCS:
                    continue
                raise ParseError(f"{path}: an arc of pin {name} has no related_pin")
            for source in related.split():
                if source != name:
                    arcs[source] = arcs.get(source, 0) + 1

    for name, arguments, attributes, children in cells[0][3]:
        if name == "pin":
            add_pin(arguments[0], attributes, children)
        elif name == "bus":
            members = [child for child in children if child[0] == "pin"]
            if members:
                for _, member, member_attributes, member_children in members:
                    add_pin(member[0], member_attributes, member_children, attributes.get("direction"))
            else:
                bus_type = attributes.get("bus_type")
                if bus_type not in widths:
                    raise ParseError(f"{path}: bus {arguments[0]} has no known bus_type")
                for bit in bits(arguments[0], *widths[bus_type]):
                    pins[bit] = attributes.get("direction")
            add_pin(arguments[0], attributes, [child for child in children if child[0] == "timing"])
            del pins[arguments[0]]
    return library[0], pins, arcs, delays


# die size in microns
def def_die(path):
    units = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise ParseError(f"{path}: DIEAREA or UNITS unreadable")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, 1 / units
    raise ParseError(f"{path}: no DIEAREA")


# sdc: (line, words) of each command, continuation lines joined; brackets
# stand as words of their own so that a command's arguments can be told apart,
# and a braced or quoted list gives its words
SDC_TOKEN = re.compile(r'\s+|\{([^{}]*)\}|"([^"]*)"|(\[|\])|([^\s{}\[\]"]+)')


def sdc_words(text, where):
    words = []
    position = 0
    while position < len(text):
        found = SDC_TOKEN.match(text, position)
        if not found:
            raise ParseError(f"{where}: unreadable from {text[position:position + 30]!r}")
        braced, quoted, bracket, bare = found.groups()
        if bracket or bare:
            words.append(bracket or bare)
        elif braced is not None or quoted is not None:
            words.extend((braced if braced is not None else quoted).split())
        position = found.end()
    if words.count("[") != words.count("]"):
        raise ParseError(f"{where}: brackets unbalanced")
    return words


def sdc_commands(path):
    commands = []
    pending = ""
    start = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = pending + line
        pending, begun, start = "", start, None
        commands.append((begun, sdc_words(text, f"{path}: line {begun}")))
    if start is not None:
        raise ParseError(f"{path}: ends inside the command of line {start}")
    if not commands:
        raise ParseError(f"{path}: no commands")
    return commands


# library names that a command gives: an option's value, or the part of a
# library object's name before its cell
def sdc_libraries(words):
    names = []
    for index, word in enumerate(words[:-1]):
        following = words[index + 1]
        if word == "-library":
            names.append(following)
        elif word in ("-lib_cell", "-lib_pin") and following.count("/") == (1 if word == "-lib_cell" else 2):
            names.append(following.split("/")[0])
    commands = [None]
    for word in words:
        if word == "[":
            commands.append(None)
        elif word == "]":
            commands.pop()
        elif commands[-1] is None:
            commands[-1] = word
        elif commands[-1] == "get_libs" and not word.startswith("-"):
            names.append(word)
        elif (commands[-1], word.count("/")) in (("get_lib_cells", 1), ("get_lib_pins", 2)):
            names.append(word.split("/")[0])
    return names


# core_clk period, driving cells and the corner libraries named
def sdc_summary(path):
    period = None
    drivers = 0
    named = []
    for line, words in sdc_commands(path):
        if words[0] == "create_clock" and "-name" in words and words[words.index("-name") + 1] == "core_clk":
            period = float(words[words.index("-period") + 1])
        if words[0] == "set_driving_cell":
            drivers += 1
        for name in sdc_libraries(words):
            if re.search(r"_(SS|TT|FF)_", name):
                named.append((line, words[0], name))
    return period, drivers, named


def main():
    parser = argparse.ArgumentParser(description="hand-off views against each other")
    parser.add_argument("--top", default="l1pf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE:PS",
                        help="hand-off constraints and the core_clk period that they must give")
    args = parser.parse_args()

    faults = []
    try:
        ports = netlist_ports(args.netlist, args.top)
        size, lef_pins = lef_macro(args.lef, args.top)
        width, height, resolution = def_die(args.def_file)
        libraries = {path: liberty_cell(path, args.top) for path in args.lib}
        constraints = {}
        for entry in args.sdc:
            path, period = entry.rsplit(":", 1)
            constraints[path] = (float(period), *sdc_summary(path))
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"handoff check could not read the views: {error}")
        return 1
    print(f"{args.netlist}: {len(ports)} port bits")

    # netlist against the abstract
    for port, direction in sorted(ports.items()):
        if port not in lef_pins:
            faults.append(f"{args.lef}: no pin {port}")
        elif lef_pins[port][0] != direction:
            faults.append(f"{args.lef}: pin {port} is {lef_pins[port][0]}, the netlist has {direction}")
    for pin, (direction, use) in sorted(lef_pins.items()):
        if use not in ("POWER", "GROUND") and pin not in ports:
            faults.append(f"{args.lef}: signal pin {pin} is not a port of the netlist")
    supplies = sorted(pin for pin, (_, use) in lef_pins.items() if use in ("POWER", "GROUND"))
    print(f"{args.lef}: {len(lef_pins) - len(supplies)} signal pins, supplies {supplies}, size {size[0]} x {size[1]}")

    # netlist against each timing model
    for path, (_, pins, arcs, _) in libraries.items():
        for port, direction in sorted(ports.items()):
            if port not in pins:
                faults.append(f"{path}: no pin {port}")
            elif pins[port] != direction:
                faults.append(f"{path}: pin {port} is {pins[port]}, the netlist has {direction}")
        for pin in sorted(set(pins) - set(ports)):
            faults.append(f"{path}: pin {pin} is not a port of the netlist")
        for clock in CLOCKS:
            if not arcs.get(clock):
                faults.append(f"{path}: no arc from {clock}")
        print(f"{path}: {len(pins)} pins, arcs " + ", ".join(f"{clock} {arcs.get(clock, 0)}" for clock in CLOCKS))

    # each corner's model in its own session: a model written with a slower
    # corner's libraries loaded as well takes that corner's delays, so every
    # delay arc must be faster at FF than at TT, and at TT than at SS, at the
    # first point of its table
    models = {}
    for path, (library, _, _, delays) in libraries.items():
        corner = library.rsplit("_", 1)[-1]
        if corner not in CORNERS:
            faults.append(f"{path}: library {library} names no corner of {', '.join(CORNERS)}")
        elif corner in models:
            faults.append(f"{path}: a second model at {corner}, after {models[corner][0]}")
        else:
            models[corner] = (path, delays)
    for corner in CORNERS:
        if corner not in models:
            faults.append(f"timing models: none at {corner}")
    present = [corner for corner in CORNERS if corner in models]
    for faster, slower in zip(present, present[1:]):
        (fast_path, fast), (slow_path, slow) = models[faster], models[slower]
        shared = sorted(set(fast) & set(slow))
        if not shared:
            faults.append(f"{fast_path}: no delay arc in common with {slow_path}")
            continue
        ratios = []
        for key in shared:
            for fast_value, slow_value in zip(fast[key], slow[key]):
                ratios.append((fast_value / slow_value if slow_value > 0 else float("inf"), key, fast_value, slow_value))
        unordered = [entry for entry in ratios if entry[2] >= entry[3]]
        for _, (pin, related, kind, table), fast_value, slow_value in unordered[:10]:
            source = f" from {related}" if related else ""
            faults.append(f"{fast_path}: pin {pin} {table}{source} ({kind}) {fast_value:g} ps at {faster}, "
                          f"not below {slow_value:g} ps at {slower}")
        if len(unordered) > 10:
            faults.append(f"{fast_path}: and {len(unordered) - 10} more arcs not below {slower}")
        worst = max(ratios)
        print(f"timing models: {len(ratios)} delay arcs at {faster} against {slower}, "
              f"{len(unordered)} not below, highest ratio {worst[0]:.3f} at pin {worst[1][0]}")

    # constraints at any corner, and at their level's period
    for path, (expected, period, drivers, named) in constraints.items():
        if period is None:
            faults.append(f"{path}: no clock core_clk")
        elif period != expected:
            faults.append(f"{path}: core_clk period {period:g} ps, the level has {expected:g} ps")
        lines = {}
        for line, command, name in named:
            lines.setdefault((command, name), []).append(line)
        for (command, name), found in lines.items():
            where = f"line {found[0]}" if len(found) == 1 else f"{len(found)} lines from line {found[0]}"
            faults.append(f"{path}: {command} names the corner library {name}, {where}")
        shown = "none" if period is None else f"{period:g} ps"
        print(f"{path}: core_clk {shown}, {drivers} driving cells, {len(named)} corner libraries named")

    # abstract against the layout
    print(f"{args.def_file}: die {width} x {height}")
    if abs(size[0] - width) > resolution / 2 or abs(size[1] - height) > resolution / 2:
        faults.append(f"{args.lef}: size {size[0]} x {size[1]}, the die is {width} x {height}")

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"and {len(faults) - 40} more")
    print(f"handoff check: {'FAILED' if faults else 'passed'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

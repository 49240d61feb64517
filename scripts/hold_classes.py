#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_area import HOLD_MASTER, INSTANCE

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDFH|DFFH)")
MACRO = re.compile(r"^fake(ram|regfile)_")
UNIT = re.compile(r"^(u_\w+)\.")
TOP_REGISTER = re.compile(r"^[A-Za-z]\w*\$_\w+$")

ONE_LEAF = "scan link, one leaf buffer"
ACROSS_LEAVES = "scan link, across leaf buffers"
HEAD = "chain head"
TAIL = "chain tail"
ENABLE = "scan enable"
MACRO_INPUT = "macro input"
FUNCTIONAL = "functional"
OUTPUT_PORT = "output port"
ORDER = [ONE_LEAF, ACROSS_LEAVES, HEAD, TAIL, ENABLE, MACRO_INPUT, FUNCTIONAL, OUTPUT_PORT]


class Unclassified(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"error: {path} lacks the columns {sorted(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(row[column] in (None, "") for column in columns):
                raise SystemExit(f"error: {path} line {number} does not parse")
            rows.append(row)
    if not rows:
        raise SystemExit(f"error: {path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"error: {where}: '{text}' is not a number")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chains.append((int(fields[1]), int(fields[3]), []))
        elif line.strip():
            if not chains:
                raise SystemExit(f"error: {path}: a register before the first chain line")
            chains[-1][2].append(plain(line.strip()))
    for index, count, flops in chains:
        if count != len(flops):
            raise SystemExit(f"error: {path}: chain {index} lists {len(flops)} registers, its line says {count}")
    return chains


def check_chains(chains, links):
    for index, count, flops in chains:
        expected = [f"port:scan_in[{index}]"] + flops
        for launch, capture in zip(expected, flops + [f"port:scan_out[{index}]"]):
            link = links.get(capture)
            if link is None:
                raise SystemExit(f"error: chain {index}: no scan link into {capture}")
            if link["launch"] != launch:
                raise SystemExit(f"error: chain {index}: {capture} is driven from {link['launch']}, "
                                 f"the chain record has {launch}")


def unit_of(instance):
    match = UNIT.match(instance)
    if match:
        return match[1]
    if TOP_REGISTER.match(instance):
        return "top"
    raise Unclassified(f"{instance} lies in no unit")


# the class of a sink, or None for a logic gate, whose class is that of what it feeds
def sink_class(sink, links):
    if sink.startswith("port:"):
        port = sink[5:]
        return (TAIL, "") if port.startswith("scan_out[") else (OUTPUT_PORT, port)
    if "@" not in sink:
        raise Unclassified(f"{sink} names no master")
    pin, master = sink.rsplit("@", 1)
    instance, pin_name = pin.rsplit("/", 1)
    instance = plain(instance)
    if MACRO.match(master):
        return MACRO_INPUT, instance
    if not FLOP.match(master):
        return None
    if SCAN_FLOP.match(master) and pin_name == "SI":
        link = links.get(instance)
        if link is None:
            raise Unclassified(f"{pin} has no scan link")
        if link["launch"].startswith("port:scan_in["):
            return HEAD, ""
        return (ONE_LEAF if link["launch_leaf"] == link["capture_leaf"] else ACROSS_LEAVES), ""
    if pin_name == "SE":
        return ENABLE, ""
    if pin_name == "D":
        return FUNCTIONAL, unit_of(instance)
    raise Unclassified(f"{pin} is a register pin that no class takes")


# a cell whose sinks fall in one class takes it; one that feeds two classes, or
# logic alone, takes the class of the endpoint of the worst hold path through it
def classify(cell, links):
    classes = set()
    gate = False
    for sink in cell["sinks"].split(","):
        found = sink_class(sink, links)
        if found is None:
            gate = True
        else:
            classes.add(found)
    if len(classes) == 1 and not gate:
        return classes.pop(), False
    if cell["endpoint"] == "-":
        raise Unclassified(f"{cell['cell']} feeds {cell['sinks']} and no hold path runs through it")
    found = sink_class(cell["endpoint"], links)
    if found is None:
        raise Unclassified(f"{cell['cell']}: its worst path ends on {cell['endpoint']}, which no class takes")
    return found, True


def hold_count(netlist):
    total = hold = 0
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        total += 1
        if HOLD_MASTER.match(master) or name.startswith("hold"):
            hold += 1
    if not total:
        raise SystemExit(f"error: no standard cells found in {netlist}")
    return hold, total


def start_kind(start):
    if start.startswith("port:"):
        return "input ports"
    master = start.rsplit("@", 1)[-1]
    if MACRO.match(master):
        return "macros"
    if FLOP.match(master):
        return "registers"
    return "other"


def summary(values):
    if not values:
        return "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description="hold cells of a layout by what they pad")
    parser.add_argument("cells", help="hold_cells.tsv of the hold cell session")
    parser.add_argument("links", help="scan_links.tsv of the hold cell session")
    parser.add_argument("--chains", required=True, help="scan chain record of the layout")
    parser.add_argument("--netlist", required=True, help="gate netlist of the layout, whose hold cells are counted")
    parser.add_argument("--earlier", help="hold_cells.tsv of an earlier stage's database, to count the cells it held")
    parser.add_argument("--out", required=True, help="folder for the class of each cell and the link summary")
    args = parser.parse_args()

    cells = read_table(args.cells, ["cell", "master", "source", "sinks", "endpoint", "slack_ps", "hold_delay_ps",
                                    "startpoint"])
    link_rows = read_table(args.links, ["capture", "launch", "hold_cells", "launch_leaf", "capture_leaf",
                                        "shared_levels", "skew_ps", "distance_um", "wire_um", "slack_ps",
                                        "hold_delay_ps"])
    links = {plain(row["capture"]): dict(row, launch=plain(row["launch"])) for row in link_rows}
    check_chains(read_chains(args.chains), links)

    hold, total = hold_count(args.netlist)
    if hold != len(cells):
        raise SystemExit(f"error: {args.netlist} holds {hold} hold cells, the session listed {len(cells)}")

    earlier = set()
    if args.earlier:
        earlier = {row["cell"] for row in read_table(args.earlier, ["cell"])}

    # classes, and the slack of each endpoint with its hold cells taken out
    counts = collections.Counter()
    details = collections.defaultdict(collections.Counter)
    starts = collections.defaultdict(collections.Counter)
    met = collections.Counter()
    held = collections.Counter()
    before = collections.defaultdict(dict)
    by_path = 0
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "hold_classes.tsv", "w") as table:
        table.write("cell\tmaster\tclass\tdetail\tby_worst_path\tendpoint\tslack_before_ps\n")
        for cell in cells:
            try:
                (name, detail), from_path = classify(cell, links)
            except Unclassified as fault:
                raise SystemExit(f"error: hold cell {cell['cell']} cannot be classified: {fault}")
            counts[name] += 1
            held[name] += cell["cell"] in earlier
            details[name][detail] += 1
            by_path += from_path
            if cell["startpoint"] != "-":
                starts[name][start_kind(cell["startpoint"])] += 1
            slack = "-"
            if cell["endpoint"] != "-":
                where = f"{args.cells}, {cell['cell']}"
                slack = number(cell["slack_ps"], where) - number(cell["hold_delay_ps"], where)
                met[name] += slack >= 0
                endpoint = cell["endpoint"].split("@")[0]
                previous = before[name].get(endpoint)
                before[name][endpoint] = slack if previous is None else min(previous, slack)
                slack = f"{slack:.2f}"
            table.write(f"{cell['cell']}\t{cell['master']}\t{name}\t{detail}\t{int(from_path)}\t"
                        f"{cell['endpoint']}\t{slack}\n")

    if sum(counts.values()) != hold:
        raise SystemExit(f"error: {sum(counts.values())} cells classified of {hold}")
    print(f"hold cells: {hold} of {total} cells, {by_path} classed by the end of their worst hold path")
    print(f"{'class':34s} {'cells':>6s} {'share':>7s} {'ends':>6s} {'worst':>7s} {'median':>7s} {'met':>6s} "
          f"{'earlier':>7s}")
    for name in ORDER:
        if not counts[name]:
            continue
        worst, median = summary(list(before[name].values()))
        print(f"{name:34s} {counts[name]:6d} {100 * counts[name] / hold:6.1f}% {len(before[name]):6d} "
              f"{worst:>7s} {median:>7s} {met[name]:6d} {held[name] if args.earlier else '-':>7}")
        launched = ", ".join(f"{kind} {count}" for kind, count in sorted(starts[name].items()))
        print(f"  launched from {launched}")
        if name in (MACRO_INPUT, FUNCTIONAL, OUTPUT_PORT):
            for detail, count in sorted(details[name].items(), key=lambda item: (-item[1], item[0])):
                print(f"  {detail:32s} {count:6d}")
    print(f"{'total':34s} {hold:6d} {100.0:6.1f}% {'':6s} {'':7s} {'':7s} {sum(met.values()):6d} "
          f"{sum(held.values()) if args.earlier else '-':>7}")

    # scan links by kind, with and without hold cells
    groups = collections.defaultdict(list)
    for capture, link in links.items():
        if link["launch"].startswith("port:"):
            kind = HEAD
        elif capture.startswith("port:"):
            kind = TAIL
        else:
            kind = ONE_LEAF if link["launch_leaf"] == link["capture_leaf"] else ACROSS_LEAVES
        groups[kind, int(link["hold_cells"]) > 0].append(link)
    print()
    print(f"{'scan links':34s} {'hold':>5s} {'links':>6s} {'cells':>6s} {'skew':>15s} {'shared':>7s} "
          f"{'distance':>15s} {'wire':>7s} {'slack before':>13s}")
    print(f"{'':34s} {'':>5s} {'':>6s} {'':>6s} {'median (p90)':>15s} {'median':>7s} "
          f"{'median (p90)':>15s} {'median':>7s} {'median':>13s}")
    for kind in (ONE_LEAF, ACROSS_LEAVES, HEAD, TAIL):
        for padded in (True, False):
            rows = groups.get((kind, padded), [])
            if not rows:
                continue

            def column(key):
                return [float(row[key]) for row in rows if row[key] != "-"]

            def middle(values, spread=True):
                if not values:
                    return "-"
                text = f"{statistics.median(values):.1f}"
                if spread and len(values) > 1:
                    text += f" ({statistics.quantiles(values, n=10)[-1]:.1f})"
                return text

            before_link = [float(row["slack_ps"]) - float(row["hold_delay_ps"]) for row in rows
                           if row["slack_ps"] != "-"]
            print(f"{kind:34s} {'yes' if padded else 'no':>5s} {len(rows):6d} {sum(int(row['hold_cells']) for row in rows):6d} "
                  f"{middle(column('skew_ps')):>15s} {middle(column('shared_levels'), False):>7s} "
                  f"{middle(column('distance_um')):>15s} {middle(column('wire_um'), False):>7s} "
                  f"{middle(before_link, False):>13s}")


if __name__ == "__main__":
    main()

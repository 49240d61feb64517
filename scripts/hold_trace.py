#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
from pathlib import Path

PATH_COLUMNS = ["launch", "capture", "launch_leaf", "capture_leaf", "shared_levels", "launch_arrival_ps",
                "capture_arrival_ps", "skew_ps", "hold_skew_ps", "distance_um", "slack_ps", "hold_cells_on_path",
                "hold_delay_ps"]
PORT_COLUMNS = ["port", "register", "leaf", "shared_levels", "arrival_ps", "early_ps", "late_ps", "lead_ps"]
REFERENCE_COLUMNS = ["reference", "leaf", "levels", "arrival_ps", "mean_arrival_ps"]
GATE_COLUMNS = ["gate", "levels", "tree", "early_ps", "late_ps"]
TEXT = {"cell", "launch", "capture", "launch_leaf", "capture_leaf", "port", "register", "leaf", "reference", "gate",
        "tree"}
INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$_\w+$")
SHOWN = 20


def read_table(path, columns):
    if not path.is_file():
        raise SystemExit(f"error: {path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None) or []
        missing = [column for column in columns if column not in header]
        if missing:
            raise SystemExit(f"error: {path} lacks the columns {missing}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header) or any(field == "" for field in fields):
                raise SystemExit(f"error: {path} line {number} does not parse")
            row = dict(zip(header, fields))
            for column in columns:
                if column in TEXT:
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise SystemExit(f"error: {path} line {number}: {column} '{row[column]}' is not a number")
            rows.append(row)
    if not rows:
        raise SystemExit(f"error: {path} has no rows")
    return rows


# register group of a path end: bit indices and the flop suffix go, macro
# pins keep their bus name and register pins other than D are named
def group_of(end):
    end = end.replace("\\", "")
    if end.startswith("port:"):
        return INDEX.sub("", end)
    instance, pin = end.rsplit("/", 1)
    is_register = bool(FLOP_SUFFIX.search(instance))
    instance = INDEX.sub("[]", FLOP_SUFFIX.sub("", instance))
    if instance.endswith("[]"):
        instance = instance[:-2]
    if is_register:
        return instance if pin in ("D", "Q", "QN") else f"{instance}/{pin}"
    return f"{instance}/{INDEX.sub('', pin)}"


def route_of(row):
    return f"{group_of(row['launch'])} -> {group_of(row['capture'])}"


def median(values):
    return statistics.median(values) if values else float("nan")


def p90(values):
    if len(values) < 2:
        return median(values)
    return statistics.quantiles(values, n=10)[-1]


# one row per padded path, carrying the count of hold cells whose worst path it is
def padded_paths(cells):
    paths = {}
    for cell in cells:
        key = (cell["launch"], cell["capture"])
        if key not in paths:
            paths[key] = dict(cell, cells=0, resized=0)
        paths[key]["cells"] += 1
        paths[key]["resized"] += not cell["cell"].startswith("hold")
    return list(paths.values())


def figures(paths):
    apart = sum(path["launch_leaf"] != path["capture_leaf"] for path in paths)
    return {
        "cells": sum(path["cells"] for path in paths) if paths and "cells" in paths[0] else None,
        "resized": sum(path["resized"] for path in paths) if paths and "cells" in paths[0] else None,
        "paths": len(paths),
        "skew": median([path["skew_ps"] for path in paths]),
        "skew_p90": p90([path["skew_ps"] for path in paths]),
        "hold_skew": median([path["hold_skew_ps"] for path in paths]),
        "hold_skew_p90": p90([path["hold_skew_ps"] for path in paths]),
        "shared": median([path["shared_levels"] for path in paths]),
        "distance": median([path["distance_um"] for path in paths]),
        "hold_delay": median([path["hold_delay_ps"] for path in paths]),
        "slack_before": median([path["slack_ps"] - path["hold_delay_ps"] for path in paths]),
        "apart": 100.0 * apart / len(paths) if paths else float("nan"),
        "launch_leaves": len({path["launch_leaf"] for path in paths}),
        "capture_leaves": len({path["capture_leaf"] for path in paths}),
    }


def by_route(rows):
    routes = collections.defaultdict(list)
    for row in rows:
        routes[route_of(row)].append(row)
    return routes


def line(label, found):
    if not found["paths"]:
        return f"  {label:18s} {0:6d} {0:6d} {0:6d}"
    cells = "-" if found["cells"] is None else str(found["cells"])
    resized = "-" if found["resized"] is None else str(found["resized"])
    return (f"  {label:18s} {cells:>6s} {resized:>6s} {found['paths']:6d} {found['skew']:7.1f} {found['skew_p90']:7.1f} "
            f"{found['hold_skew']:7.1f} {found['hold_skew_p90']:7.1f} {found['shared']:6.0f} "
            f"{found['distance']:7.1f} {found['apart']:6.0f}% {found['launch_leaves']:5d} {found['capture_leaves']:5d} "
            f"{found['hold_delay']:7.1f} {found['slack_before']:7.1f}")


def main():
    parser = argparse.ArgumentParser(description="hold cells of two layouts traced to their launch and capture clocks")
    parser.add_argument("layouts", nargs=2, metavar="NAME=FOLDER",
                        help="output folders of the hold trace session, the earlier layout first")
    parser.add_argument("--corner", required=True, help="corner of the sessions, for the title")
    parser.add_argument("--routes", type=int, default=SHOWN, help="routes shown, by the change in hold cells")
    parser.add_argument("--show", action="append", default=[], help="a route shown whatever its change")
    parser.add_argument("--gates", default="u_data_array.", help="clock gates shown, by the start of their name")
    args = parser.parse_args()

    layouts = {}
    for argument in args.layouts:
        name, separator, folder = argument.partition("=")
        if not separator or not name or not folder:
            raise SystemExit(f"error: '{argument}' is not NAME=FOLDER")
        folder = Path(folder)
        layouts[name] = {
            "cells": read_table(folder / "hold_paths.tsv", ["cell"] + PATH_COLUMNS),
            "ends": read_table(folder / "endpoints.tsv", PATH_COLUMNS),
            "ports": read_table(folder / "port_registers.tsv", PORT_COLUMNS),
            "reference": read_table(folder / "reference.tsv", REFERENCE_COLUMNS)[0],
            "gates": read_table(folder / "clock_gates.tsv", GATE_COLUMNS),
        }
    names = list(layouts)
    earlier, later = names

    # hold cells by route
    print(f"hold cells by the route of their worst hold path, {args.corner}")
    print("skew is capture less launch at the midway of early and late arrival; hold skew is the late capture less")
    print("the early launch, less the common-path credit, as the hold check sees it; shared levels are the clock")
    print("tree cells common to launch and capture; apart is the share of paths whose registers sit on different")
    print("leaf buffers; padded rows are the worst paths through the hold cells, all-ends rows the worst path into")
    print("every end of the route; hold delay and the slack before it are medians per path; port bufs are the")
    print("port buffers given a hold master, counted among the cells, not inserted; ps, um")
    for name in names:
        print(f"  {name}: {len(layouts[name]['cells'])} hold cells, mean register arrival "
              f"{layouts[name]['reference']['mean_arrival_ps']:.1f} ps")
    print()
    padded = {name: by_route(padded_paths(layouts[name]["cells"])) for name in names}
    ends = {name: by_route(layouts[name]["ends"]) for name in names}
    routes = set(padded[earlier]) | set(padded[later]) | set(args.show)
    change = {route: sum(path["cells"] for path in padded[later].get(route, []))
              - sum(path["cells"] for path in padded[earlier].get(route, [])) for route in routes}
    ranked = sorted(routes, key=lambda route: (-abs(change[route]), route))
    header = (f"  {'':18s} {'cells':>6s} {'port':>6s} {'paths':>6s} {'skew':>7s} {'p90':>7s} {'hold':>7s} {'p90':>7s} "
              f"{'shared':>6s} {'dist':>7s} {'apart':>7s} {'leaves':>11s} {'hold':>7s} {'slack':>7s}")
    header_2 = (f"  {'':18s} {'':6s} {'bufs':>6s} {'':6s} {'median':>7s} {'':7s} {'skew':>7s} {'':7s} {'levels':>6s} "
                f"{'median':>7s} {'':7s} {'launch capt':>11s} {'delay':>7s} {'before':>7s}")
    shown = ranked[:args.routes] + [route for route in args.show if route not in ranked[:args.routes]]
    for route in shown:
        print(f"{route}  ({change[route]:+d} cells)")
        print(header)
        print(header_2)
        for name in names:
            print(line(f"{name}, padded", figures(padded[name].get(route, []))))
        for name in names:
            print(line(f"{name}, all ends", figures(ends[name].get(route, []))))
        print()
    rest = [route for route in ranked if route not in shown]
    print(f"other routes: {len(rest)}, {sum(change[route] for route in rest):+d} cells")
    total = sum(change.values())
    print(f"all routes: {total:+d} cells")
    print()

    # clock gates
    print(f"clock gates {args.gates}*: tree cells above each, early and late arrival at its output, ps")
    for name in names:
        for gate in layouts[name]["gates"]:
            if gate["gate"].startswith(args.gates):
                print(f"  {name:12s} {gate['gate']:34s} {gate['levels']:3.0f} {gate['early_ps']:7.1f} "
                      f"{gate['late_ps']:7.1f}  {gate['tree']}")
    print()

    # lsu_addr registers
    print("lsu_addr port registers against the mean register arrival; lead is the mean less the arrival")
    for name in names:
        layout = layouts[name]
        reference = layout["reference"]
        ports = layout["ports"]
        leaves = collections.Counter(port["leaf"] for port in ports)
        leads = [port["lead_ps"] for port in ports]
        spreads = [port["late_ps"] - port["early_ps"] for port in ports]
        print(f"  {name}: reference {reference['reference']} on {reference['leaf']}, {reference['arrival_ps']:.1f} ps "
              f"against the mean {reference['mean_arrival_ps']:.1f} ps")
        print(f"    {len(ports)} registers on {len(leaves)} leaves: "
              + ", ".join(f"{leaf} {count}" for leaf, count in leaves.most_common()))
        print(f"    lead min {min(leads):.1f}, median {median(leads):.1f}, max {max(leads):.1f} ps; "
              f"late less early median {median(spreads):.1f} ps; levels shared with the reference "
              f"median {median([port['shared_levels'] for port in ports]):.0f}")
        registers = {port["register"] for port in ports}
        cells = [cell for cell in layout["cells"] if cell["launch"].startswith("port:lsu_addr")]
        direct = [cell for cell in cells if cell["capture"].rsplit("/", 1)[0] in registers]
        paths = padded_paths(direct)
        print(f"    hold cells launched from lsu_addr: {len(cells)}, {len(direct)} of them into the port registers; "
              f"those paths' hold skew median {median([path['hold_skew_ps'] for path in paths]):.1f}, "
              f"hold cells per path {median([path['hold_cells_on_path'] for path in paths]):.0f}")
        others = collections.Counter(group_of(cell["capture"]) for cell in cells if cell not in direct)
        if others:
            print("    captured elsewhere: " + ", ".join(f"{group} {count}" for group, count in others.most_common()))


if __name__ == "__main__":
    main()

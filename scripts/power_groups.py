#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_area import HOLD_MASTER
from scan_chains import INSTANCE, PIN, plain

CLOCK_PORTS = ["core_clk", "apb_clk"]
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fake(ram7?|regfile)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUPS = ["clock network", "registers", "hold cells", "other logic", "fill and taps"]


# every cell from the clock ports down to the register and macro clock pins
def clock_network(netlist):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(netlist).read_text(), flags=re.S)
    loads = collections.defaultdict(list)
    masters = {}
    pins_of = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        masters[name] = master
        pins = {pin: plain(net) for pin, net in PIN.findall(connections)}
        pins_of[name] = pins
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not masters:
        raise SystemExit(f"error: no cells found in {netlist}")

    found = set()
    pending = [port for port in CLOCK_PORTS if port in loads]
    if len(pending) != len(CLOCK_PORTS):
        raise SystemExit(f"error: {netlist} lacks a clock port of {CLOCK_PORTS}")
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master = masters[name]
            if REPEATER.match(master) and pin == "A":
                output = pins_of[name].get("Y")
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = pins_of[name].get("GCLK")
            else:
                continue
            if name not in found and output:
                found.add(name)
                pending.append(output)
    return masters, found


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"error: {path} does not start with sign-off's instance power columns")
        for number, row in enumerate(reader, start=2):
            try:
                name, master, internal, switching, leakage, total = row
                rows.append((name, master, float(total)))
            except ValueError:
                raise SystemExit(f"error: {path} line {number} does not parse")
    if not rows:
        raise SystemExit(f"error: {path} has no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="power by group of sign-off's instance power runs")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER=NETLIST",
                        help="a sign-off level, its run folder and the gate netlist of its layout")
    args = parser.parse_args()

    results = []
    for level in args.levels:
        fields = level.split("=")
        if len(fields) != 3:
            raise SystemExit(f"error: '{level}' is not LEVEL=FOLDER=NETLIST")
        name, folder, netlist = fields
        folder = Path(folder)
        log = (folder / "power" / "power.log").read_text()
        if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
            raise SystemExit(f"error: {folder}/power/power.log did not finish")
        figures = json.loads((folder / "report.json").read_text()).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            raise SystemExit(f"error: {folder}/report.json has no power figures")

        masters, clock = clock_network(netlist)
        power = collections.Counter()
        cells = collections.Counter()
        for instance, master, total in read_instances(folder / "power" / "instances.tsv"):
            if instance not in masters and not PHYSICAL.match(master):
                raise SystemExit(f"error: {instance} of {folder}/power/instances.tsv is not in {netlist}")
            if MACRO.match(master):
                group = "macros"
            elif PHYSICAL.match(master):
                group = "fill and taps"
            elif instance in clock:
                group = "clock network"
            elif REGISTER.match(master):
                group = "registers"
            elif HOLD_MASTER.match(master) or instance.startswith("hold"):
                group = "hold cells"
            else:
                group = "other logic"
            power[group] += total * 1000
            cells[group] += 1
        if cells["clock network"] != len(clock):
            raise SystemExit(f"error: {len(clock)} clock cells in {netlist}, "
                             f"{cells['clock network']} in {folder}/power/instances.tsv")
        results.append((name, power, cells, figures))

    width = 16
    print("power on the workload at SS (mW), from sign-off's instance power")
    print(f"{'group':28s} {'cells':>7s}" + "".join(f" {name:>{width}s}" for name, *_ in results))
    for group in GROUPS:
        print(f"{group:28s} {results[0][2][group]:7d}" + "".join(f" {power[group]:{width}.3f}" for _, power, _, _ in results))
    standard = [sum(power[group] for group in GROUPS) for _, power, _, _ in results]
    print(f"{'standard cells':28s} {sum(results[0][2][group] for group in GROUPS):7d}"
          + "".join(f" {value:{width}.3f}" for value in standard))
    print(f"{'macros, instance power':28s} {results[0][2]['macros']:7d}"
          + "".join(f" {power['macros']:{width}.3f}" for _, power, _, _ in results))
    print(f"{'macros, sign-off figure':28s} {'':7s}"
          + "".join(f" {figures['macro_power_mw']:{width}.3f}" for *_, figures in results))
    print(f"{'block, sign-off figure':28s} {'':7s}"
          + "".join(f" {figures['power_mw']:{width}.3f}" for *_, figures in results))
    for (name, power, cells, figures), value in zip(results, standard):
        left = figures["power_mw"] - figures["macro_power_mw"] - value
        if abs(left) > 0.01:
            raise SystemExit(f"error: {name}: the standard cells sum to {value:.3f} mW, sign-off's block less its "
                             f"macros to {figures['power_mw'] - figures['macro_power_mw']:.3f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Run commands side by side as lanes, each with its own log, and collect
every lane's exit status and wall time.

A lane is given as NAME=COMMAND. At most --parallel lanes run at once, and
the others start in the order given as lanes end. The machine's used memory
(total less available) is sampled every few seconds while any lane runs, and
its peak is reported. The summary names each lane with its exit status, its minutes and
the last verdict line of its log; it exits 1 when a lane failed or was
stopped, so that no lane is taken as passed unseen.
"""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def used_memory_mib():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"]) // 1024


def verdict(log):
    found = ""
    with open(log, errors="replace") as text:
        for line in text:
            if line.startswith("SIGNOFF ") or line.startswith("signoff: ") and "FAILED" in line:
                found = line.strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", nargs="+", metavar="NAME=COMMAND")
    parser.add_argument("--dir", required=True, help="folder for the logs and the summary")
    parser.add_argument("--summary", required=True, help="name of the summary file in that folder")
    parser.add_argument("--interval", type=float, default=10.0, help="seconds between memory samples")
    parser.add_argument("--parallel", type=int, default=0, help="lanes at once; 0 runs all at once")
    args = parser.parse_args()

    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    lanes = []
    for lane in args.lanes:
        name, separator, command = lane.partition("=")
        if not separator or not name or not command.strip():
            print(f"lanes: cannot read '{lane}'")
            return 2
        lanes.append({"name": name, "command": command, "log": folder / f"{name}.log",
                      "process": None, "started": None, "ended": None})
    limit = args.parallel if args.parallel > 0 else len(lanes)

    def start(lane):
        lane["started"] = time.time()
        lane["process"] = subprocess.Popen(lane["command"], shell=True, executable="/bin/bash",
                                           stdout=open(lane["log"], "w"), stderr=subprocess.STDOUT)
        print(f"lanes: {lane['name']} started: {lane['command']}", flush=True)

    peak = used_memory_mib()
    try:
        while any(lane["ended"] is None for lane in lanes):
            running = [lane for lane in lanes if lane["started"] is not None and lane["ended"] is None]
            for lane in [lane for lane in lanes if lane["started"] is None][:limit - len(running)]:
                start(lane)
            time.sleep(args.interval)
            peak = max(peak, used_memory_mib())
            for lane in lanes:
                if lane["started"] is not None and lane["ended"] is None and lane["process"].poll() is not None:
                    lane["ended"] = time.time()
                    print(f"lanes: {lane['name']} ended, exit {lane['process'].returncode}, "
                          f"{(lane['ended'] - lane['started']) / 60:.1f} min", flush=True)
    except KeyboardInterrupt:
        for lane in lanes:
            if lane["process"] is not None and lane["ended"] is None:
                lane["process"].terminate()
        raise

    lines = []
    failed = 0
    for lane in lanes:
        status = lane["process"].returncode
        failed += status != 0
        minutes = (lane["ended"] - lane["started"]) / 60
        lines.append(f"lane {lane['name']:<28} exit {status:<3} {minutes:6.1f} min  {verdict(lane['log'])}")
    lines.append(f"peak memory used while the lanes ran: {peak} MiB")
    lines.append(f"{len(lanes) - failed} of {len(lanes)} lanes passed")
    (folder / args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the per-cycle output traces of two runs of the workload.

Each run prints one TRACE line a cycle with every block output. The simulator
runs in four states from power-up, so the traces must agree in every cycle,
unknowns included; a missing trace, a failed run, traces of different length
or one differing line fails.
"""

import argparse
import re
import sys

TRACE = re.compile(r"^TRACE (\d+) (.*)$")


def read_trace(path):
    lines = {}
    verdict = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            match = TRACE.match(line)
            if match:
                lines[int(match.group(1))] = match.group(2)
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if not lines:
        sys.exit(f"compare_traces: no TRACE lines in {path}")
    if verdict != "BENCH PASS":
        sys.exit(f"compare_traces: the run in {path} did not pass")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("withdrawn")
    args = parser.parse_args()

    released = read_trace(args.released)
    withdrawn = read_trace(args.withdrawn)
    cycles_a = sorted(released)
    cycles_b = sorted(withdrawn)
    if cycles_a != cycles_b:
        sys.exit(f"compare_traces: the runs cover different cycles ({len(cycles_a)} against {len(cycles_b)})")

    differing = [cycle for cycle in cycles_a if released[cycle] != withdrawn[cycle]]
    if differing:
        cycle = differing[0]
        print(f"cycle {cycle}\n  released  {released[cycle][:200]}\n  withdrawn {withdrawn[cycle][:200]}")
        sys.exit(f"compare_traces: {len(differing)} of {len(cycles_a)} cycles differ, the first at {cycle}")
    print(f"compare_traces: all {len(cycles_a)} cycles are identical")


if __name__ == "__main__":
    main()

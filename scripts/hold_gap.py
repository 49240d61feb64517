#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

MACRO = re.compile(r"@fake(ram|regfile)_")
SCAN_INPUT = re.compile(r"/SI@SDFH")
KINDS = ["scan input", "macro input", "other"]


def kind_of(endpoint):
    if SCAN_INPUT.search(endpoint):
        return "scan input"
    if MACRO.search(endpoint):
        return "macro input"
    return "other"


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["endpoint", "slack_ps"]:
            raise SystemExit(f"error: {path} does not start with the endpoint and slack columns")
        for number, row in enumerate(reader, start=2):
            try:
                endpoint, slack = row
                slacks[endpoint] = float(slack)
            except ValueError:
                raise SystemExit(f"error: {path} line {number} does not parse")
    if not slacks:
        raise SystemExit(f"error: {path} has no endpoints")
    return slacks


def spread(values):
    values = sorted(values)
    tenths = statistics.quantiles(values, n=10) if len(values) > 1 else values * 9
    return (f"{statistics.mean(values):7.1f} {statistics.median(values):7.1f} {tenths[0]:7.1f} "
            f"{tenths[-1]:7.1f} {values[-1]:7.1f} {values[0]:7.1f} {len(values):6d}")


def main():
    parser = argparse.ArgumentParser(description="each stage's hold slack against sign-off's, per endpoint")
    parser.add_argument("signoff", help="endpoint slacks on sign-off's extraction")
    parser.add_argument("stages", nargs="+", metavar="NAME=FILE", help="endpoint slacks as a stage saw them")
    parser.add_argument("--under", type=float, default=30.0, help="sign-off slack below which an endpoint counts, ps")
    args = parser.parse_args()

    signoff = read_slacks(args.signoff)
    close = {endpoint: slack for endpoint, slack in signoff.items() if slack < args.under}
    if not close:
        raise SystemExit(f"error: no endpoint of {args.signoff} is under {args.under} ps")

    print(f"hold slack at FF, stage minus sign-off (ps), {len(close)} endpoints under {args.under:g} ps at sign-off")
    print(f"{'stage':18s} {'endpoints':12s} {'mean':>7s} {'median':>7s} {'p10':>7s} {'p90':>7s} {'largest':>7s} "
          f"{'least':>7s} {'count':>6s}")
    for stage in args.stages:
        name, _, path = stage.partition("=")
        if not path:
            raise SystemExit(f"error: '{stage}' is not NAME=FILE")
        slacks = read_slacks(path)
        missing = [endpoint for endpoint in close if endpoint not in slacks]
        if missing:
            raise SystemExit(f"error: {path} lacks {len(missing)} endpoints that sign-off times, such as {missing[0]}")
        gaps = {kind: [] for kind in KINDS}
        for endpoint, slack in close.items():
            gaps[kind_of(endpoint)].append(slacks[endpoint] - slack)
        print(f"{name:18s} {'all':12s} {spread([gap for values in gaps.values() for gap in values])}")
        for kind in KINDS:
            if gaps[kind]:
                print(f"{'':18s} {kind:12s} {spread(gaps[kind])}")


if __name__ == "__main__":
    main()

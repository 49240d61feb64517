#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="run every test of the testbench that design.json lists")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulation command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("give the simulation command after --")

    design = json.loads(pathlib.Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    args.logs.mkdir(parents=True, exist_ok=True)

    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = args.logs / f"{name}.log"
        words = command + shlex.split(plusargs) + [f"+period_ns={period}"]
        try:
            result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            text, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            text, status = (error.stdout or b"").decode(errors="replace") + "\ntimed out\n", "timeout"
        log.write_text(text)

        # the verdict is the last line that the bench printed, ahead of the simulator's own report
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        printed = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
        failed_words = re.search(r"BENCH FAIL|\$error|Assertion failed|^%(Error|Fatal)", text, re.M)
        passed = status == 0 and printed[-1:] == ["BENCH PASS"] and not failed_words
        figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
        print(f"{'pass' if passed else 'FAIL'}  {name:24} {figures}")
        if not passed:
            failed.append(name)

    if failed:
        sys.exit(f"bench: {len(failed)} of {len(design['bench']['plusargs'])} runs failed: {', '.join(failed)}")


if __name__ == "__main__":
    main()

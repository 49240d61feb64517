#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent

# exit codes: a chain fault was found, or the check could not run
FAULT = 1
NO_RUN = 2


def step(words, log, timeout):
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace") + "\ntimed out\n", "timeout"
    except OSError as error:
        text, status = f"{error}\n", "not started"
    log.write_text(text)
    return text, status


def give_up(message, text=""):
    print("\n".join(text.strip().splitlines()[-20:]))
    print(f"scan shift could not run: {message}")
    sys.exit(NO_RUN)


def main():
    parser = argparse.ArgumentParser(description="trace and flush every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--record", type=pathlib.Path, help="the chain order that the stitch stage wrote")
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--model", action="append", default=[], help="a hand-written cell model")
    parser.add_argument("--macro", action="append", default=[], type=pathlib.Path, help="a macro model")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--swap", type=pathlib.Path, help="a case naming two flops whose scan inputs are swapped")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=1200)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulation command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("give the simulation command after --")

    # copies first, because layout runs may rewrite the originals meanwhile
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    netlist = args.out / "netlist.v"
    record = args.out / "scan_chains.txt" if args.record else None
    try:
        shutil.copyfile(args.netlist, netlist)
        if record:
            shutil.copyfile(args.record, record)
    except OSError as error:
        give_up(str(error))
    print(f"netlist {args.netlist}" + (f", stitch record {args.record}" if record else ""))

    if args.swap:
        text, status = step([sys.executable, SCRIPTS / "scan_chains.py", "swap", netlist, args.swap,
                             "--record", record, "-o", args.out / "swapped.v"], args.out / "swap.log", 60)
        if status != 0:
            give_up("the swap case did not apply", text)
        print(text.strip())
        netlist = args.out / "swapped.v"

    cells = args.out / "cells.v"
    words = [sys.executable, SCRIPTS / "make_cell_models.py", netlist, "--lib-dir", args.lib_dir, "-o", cells]
    words += [word for model in args.model for word in ("--model", model)]
    words += [word for macro in args.macro for word in ("--skip", macro.stem)]
    text, status = step(words, args.out / "cells.log", 300)
    if status != 0:
        give_up("no cell models", text)

    # static trace against the record
    words = [sys.executable, SCRIPTS / "scan_chains.py", "trace", netlist, "--cell-models", cells,
             "--out", args.out]
    words += ["--record", record] if record else []
    text, status = step(words, args.out / "trace.log", 300)
    if status not in (0, FAULT) or not (args.out / "scan_chains_pkg.sv").exists():
        give_up("the chains could not be traced", text)
    print(text.strip())
    traced = status == 0

    # flush
    files = [cells, *args.macro, netlist, args.out / "scan_chains_pkg.sv", args.bench]
    text, status = step([*command, *map(str, files)], args.out / "flush.log", args.timeout)
    chains = re.findall(r"^chain (\d+) (pass|FAIL)", text, re.M)
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", text, re.M)
    expected = len(re.findall(r"^chain ", (args.out / "chain_order.txt").read_text(), re.M)) if traced else None
    if not verdict or (verdict[-1] == "PASS" and status != 0) or not chains:
        give_up(f"the flush ended with {status} and no verdict", text)
    print("\n".join(line for line in text.splitlines() if re.match(r"chain \d+ ", line)))
    flushed = verdict[-1] == "PASS" and all(state == "pass" for _, state in chains)
    if expected is not None and len(chains) != expected:
        give_up(f"the flush reported {len(chains)} chains of {expected}", text)

    if traced and flushed:
        print(f"scan shift passed: {len(chains)} chains traced and flushed")
        return
    failed = [number for number, state in chains if state == "FAIL"]
    if not traced:
        print("trace FAILED: the netlist departs from the stitch record or leaves a scan output ungated")
    if not flushed:
        print(f"flush FAILED on chain {', '.join(failed)}")
    sys.exit(FAULT)


if __name__ == "__main__":
    main()

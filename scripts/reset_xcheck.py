#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent

# exit codes: an output stayed unknown, or the check could not run
FAULT = 1
NO_RUN = 2


def step(words, log, timeout, cwd=None):
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace") + "\ntimed out\n", "timeout"
    except OSError as error:
        text, status = f"{error}\n", "not started"
    log.write_text(text)
    return text, status


def give_up(message, text=""):
    print("\n".join(text.strip().splitlines()[-20:]))
    print(f"reset check could not run: {message}")
    sys.exit(NO_RUN)


def patched(rtl, patch, folder):
    """copy the files that the patch changes into folder, apply it there, and list the rtl with the copies"""
    names = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not names:
        give_up(f"{patch} changes no file")
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, folder / name)
    text, status = step(["patch", "--batch", "--forward", "-p1", "-d", folder, "-i", patch.resolve()],
                        folder / "patch.log", 60)
    if status != 0:
        give_up(f"{patch} did not apply", text)
    print(f"rtl with {patch} applied to {', '.join(names)}")
    return [str(folder / name) if name in names else name for name in rtl]


def main():
    parser = argparse.ArgumentParser(description="four-state reset runs of the rtl and gate netlists")
    parser.add_argument("--rtl", nargs="+", required=True, help="rtl files with the models that the rtl needs")
    parser.add_argument("--netlist", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--lib-dir", type=pathlib.Path, help="Liberty folder, for the netlists' cell models")
    parser.add_argument("--model", action="append", default=[], help="a hand-written cell model")
    parser.add_argument("--macro", action="append", default=[], type=pathlib.Path, help="a macro model")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, help="a change applied to a copy of the rtl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulation command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("give the simulation command after --")

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    rtl = patched(args.rtl, args.patch, args.out / "patched") if args.patch else args.rtl

    runs = {"rtl": rtl + [str(macro) for macro in args.macro]}
    if args.netlist:
        cells = args.out / "cells.v"
        words = [sys.executable, SCRIPTS / "make_cell_models.py", *args.netlist, "--lib-dir", args.lib_dir,
                 "-o", cells]
        words += [word for model in args.model for word in ("--model", model)]
        words += [word for macro in args.macro for word in ("--skip", macro.stem)]
        text, status = step(words, args.out / "cells.log", 300)
        if status != 0:
            give_up("no cell models", text)
        for netlist in args.netlist:
            runs[str(netlist)] = [str(cells)] + [str(macro) for macro in args.macro] + [str(netlist)]

    # the bench must say that it watched the scan outputs, so that an older bench is no pass
    watched = "scan outputs checked"

    faults = []
    for name, files in runs.items():
        log = args.out / (re.sub(r"[^\w.-]", "_", name) + ".log")
        text, status = step([*command, *files, str(args.bench)], log, args.timeout)
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        verdicts = [line for line in lines if re.fullmatch(r"RESET (PASS|FAIL)", line)]
        unknown = [line for line in lines if line.startswith("X ")]
        if watched not in lines:
            give_up(f"the {name} run did not say '{watched}' ({log})", text)
        if verdicts == ["RESET PASS"] and status == 0 and not unknown:
            print(f"pass  {name}: every control and scan output known once its reset acted")
        elif verdicts == ["RESET FAIL"] and unknown:
            print(f"FAIL  {name}")
            print("\n".join(f"      {line}" for line in unknown))
            faults.append(name)
        else:
            give_up(f"the {name} run ended with {status} and no verdict ({log})", text)

    if faults:
        print(f"reset check FAILED: outputs unknown after reset in {', '.join(faults)}")
        sys.exit(FAULT)
    print(f"reset check passed: {', '.join(runs)}")


if __name__ == "__main__":
    main()

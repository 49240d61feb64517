#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# exit codes: a task ended other than expected, or the proof could not run
FAULT = 1
NO_RUN = 2


def give_up(message, text=""):
    print("\n".join(text.strip().splitlines()[-20:]))
    print(f"proof could not run: {message}")
    sys.exit(NO_RUN)


def task_names(sby_text):
    match = re.search(r"^\[tasks\]\s*\n(.*?)(?=^\[)", sby_text, re.S | re.M)
    if not match:
        return [None]
    names = [line.split(":")[0].split()[0] for line in match.group(1).splitlines() if line.strip()]
    return names or [None]


def task_result(work, task):
    workdir = work / ("proof" if task is None else f"proof_{task}")
    status_file = workdir / "status"
    log_file = workdir / "logfile.txt"
    if not status_file.exists() or not log_file.exists():
        return "MISSING", None, [], workdir
    verdict = status_file.read_text().split()[0] if status_file.read_text().split() else "MISSING"
    log = log_file.read_text(errors="replace")
    seconds = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    notes = [line.split("summary: ", 1)[1] for line in log.splitlines()
             if "summary:" in line and ("failed assertion" in line or "counterexample trace" in line
                                         or "returned" in line)]
    return verdict, int(seconds.group(1)) if seconds else None, notes, workdir


def main():
    parser = argparse.ArgumentParser(description="prove a mutated copy of the rtl equal to the original")
    parser.add_argument("--proof", required=True, type=pathlib.Path, help="the sby file")
    parser.add_argument("--patch", required=True, type=pathlib.Path, help="the mutation, a patch of rtl/")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for all tasks together")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a planted case: some task must fail with a counterexample")
    args = parser.parse_args()

    # sources copied, so that the sby file names them the same way wherever it runs
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for copy in ("gold", "gate"):
        shutil.copytree(ROOT / "rtl", args.out / copy / "rtl")
    shutil.copytree(ROOT / "tests" / "formal", args.out / "formal")
    (args.out / "cells").mkdir()
    shutil.copyfile(ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v", args.out / "cells" / "ICGx1_ASAP7_75t_L.v")

    patch = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(args.out / "gate"), "-i",
                            str(args.patch.resolve())], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if patch.returncode != 0:
        give_up(f"{args.patch} does not apply to rtl/", patch.stdout)
    changed = subprocess.run(["diff", "-r", str(args.out / "gold"), str(args.out / "gate")], stdout=subprocess.PIPE,
                             text=True)
    if changed.returncode != 1:
        give_up(f"{args.patch} changes nothing", changed.stdout)

    sby_text = args.proof.read_text()
    (args.out / "proof.sby").write_text(sby_text)
    tasks = task_names(sby_text)

    # one engine at a time, so that runs repeat on a loaded machine
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "--sequential", "-j", "1", "proof.sby"], cwd=args.out,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        text = run.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        (args.out / "sby.log").write_text(text + "\ntimed out\n")
        print(f"{args.proof.stem}: timed out after {args.timeout:.0f} s, undecided")
        sys.exit(FAULT)
    except OSError as error:
        give_up(str(error))
    (args.out / "sby.log").write_text(text)
    wall = time.monotonic() - start

    results = [(task,) + task_result(args.out, task) for task in tasks]
    name = args.proof.stem
    for task, verdict, seconds, notes, workdir in results:
        label = name if task is None else f"{name} {task}"
        took = f"{seconds} s" if seconds is not None else "time not reported"
        print(f"{label}: {verdict} ({took}, mutation {args.patch})")
        for note in notes:
            print(f"  {note}")
    print(f"{name}: {wall:.1f} s in all")

    verdicts = [verdict for _, verdict, _, _, _ in results]
    if args.expect_fail:
        traces = [workdir for _, verdict, _, _, workdir in results
                  if verdict == "FAIL" and list(workdir.glob("engine_*/trace*.vcd"))]
        if not traces:
            print(f"{name}: no task failed with a counterexample on {args.patch}")
            sys.exit(FAULT)
        print(f"{name}: failed on {args.patch} with a counterexample, as it must")
        sys.exit(0)
    if all(verdict == "PASS" for verdict in verdicts):
        print(f"{name}: proved")
        sys.exit(0)
    print(f"{name}: not proved")
    sys.exit(FAULT)


if __name__ == "__main__":
    main()

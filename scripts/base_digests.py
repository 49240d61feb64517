#!/usr/bin/env python3
"""Digests of a built layout's base layers, written once from the released
commit and compared on every later build.

The GDS digest leaves out the time stamps of the library and of each
structure (BGNLIB and BGNSTR), which change from one run to the next. Every
other file is hashed as written. The tool versions are the lines that the
make include prints for the tools that build the base, kept as the sha256 of
their text. The thread counts of synthesis, layout and metal stages are kept
beside them, since a layout built at another count can differ; a build at
other counts is refused before any file is compared.
"""

import argparse
import hashlib
import struct
import sys

FILES = ("synth", "final_netlist", "def", "gds")
STAGES = ("synthesis", "layout", "metal")
STAMPED = (0x01, 0x05)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            if length != 28:
                raise ValueError(f"{path}: time stamp record of length {length} at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if records < 3:
        raise ValueError(f"{path}: {records} records")
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if not data:
        raise ValueError(f"{path}: empty")
    return hashlib.sha256(data).hexdigest()


def digests(args):
    found = {}
    for name in FILES:
        path = getattr(args, name)
        found[name] = gds_digest(path) if name == "gds" else file_digest(path)
    return found


def read_versions(path):
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines:
        raise ValueError(f"{path}: no tool version")
    return lines


def versions_digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_record(path):
    record = {}
    versions = None
    threads = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if words[0] == "tools" and len(words) == 2 and len(words[1]) == 64 and versions is None:
            versions = words[1]
        elif words[0] == "threads" and len(words) == 2 and threads is None:
            threads = read_threads(words[1])
        elif words[0] in FILES and len(words) == 2 and len(words[1]) == 64:
            if words[0] in record:
                raise ValueError(f"{path}:{number}: {words[0]} given twice")
            record[words[0]] = words[1]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in FILES if name not in record]
    if not versions:
        missing.append("tool versions")
    if not threads:
        missing.append("thread counts")
    if missing:
        raise ValueError(f"{path}: lacks {', '.join(missing)}")
    return record, versions, threads


def read_threads(text):
    """'synthesis=8 layout=8 metal=4' as a dict, every stage given once"""
    threads = {}
    for word in text.split():
        stage, _, count = word.partition("=")
        if stage not in STAGES or stage in threads or not count.isdigit():
            raise ValueError(f"cannot read thread counts '{text}'")
        threads[stage] = int(count)
    if set(threads) != set(STAGES):
        raise ValueError(f"thread counts '{text}' lack {', '.join(sorted(set(STAGES) - set(threads)))}")
    return threads


def threads_text(threads):
    return " ".join(f"{stage}={threads[stage]}" for stage in STAGES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("record", help="the committed digests")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final-netlist", dest="final_netlist", required=True)
    parser.add_argument("--def", dest="def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--versions", required=True, help="tool versions, one a line")
    parser.add_argument("--threads", required=True, help="thread counts, as 'synthesis=8 layout=8 metal=4'")
    parser.add_argument("--layout", default="base", help="the layout that the record holds, for its header")
    parser.add_argument("--source", default="", help="the commit the record is written from")
    parser.add_argument("--only", action="append", choices=FILES, help="compare these files alone")
    args = parser.parse_args()

    try:
        versions = read_versions(args.versions)
        threads = read_threads(args.threads)
        if args.action == "write":
            found = digests(args)
            with open(args.record, "w") as out:
                out.write(f"# generated by scripts/base_digests.py from a build of {args.source}; do not edit\n")
                out.write(f"# sha256 of the {args.layout}'s synthesized netlist, final netlist, routed DEF and GDS (time stamps\n")
                out.write("# left out), and of the versions of the tools that built them; the threads of each stage\n")
                for name in FILES:
                    out.write(f"{name} {found[name]}\n")
                out.write(f"tools {versions_digest(versions)}\n")
                out.write(f"threads {threads_text(threads)}\n")
            print(f"digests written to {args.record}")
            return 0

        record, recorded_versions, recorded_threads = read_record(args.record)
        names = args.only or list(FILES)
        if threads != recorded_threads:
            print(f"FAULT threads {threads_text(threads)}, the release was built at {threads_text(recorded_threads)}")
            print(f"digests: FAILED; {args.record} holds a build at other thread counts")
            return 1
        faults = []
        if versions_digest(versions) != recorded_versions:
            faults.append(f"tool versions {versions} are not those that built the release")
        for name in names:
            path = getattr(args, name)
            found = gds_digest(path) if name == "gds" else file_digest(path)
            if found != record[name]:
                faults.append(f"{name} {path} has digest {found[:16]}, the release {record[name][:16]}")
    except (OSError, ValueError) as error:
        print(f"digests: {error}")
        return 2

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"digests: FAILED, {len(faults)} differences; these base layers are not the released ones")
        return 1
    print(f"digests: {', '.join(names)}, the {len(versions)} tool versions and the thread counts equal the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

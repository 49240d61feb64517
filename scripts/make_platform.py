#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import pathlib
import shutil
import sys

WITHDRAWN = "fakeram_256x128"
WITHDRAWN_VIEWS = {
    "lef": f"lef/{WITHDRAWN}.lef",
    "liberty": f"lib/NLDM/{WITHDRAWN}.lib",
    "verilog": f"verilog/{WITHDRAWN}.v",
}


def text_of(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=f"copy the ASAP7 platform without {WITHDRAWN}")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--dest", default="build/platform/asap7")
    parser.add_argument("--manifest", default="build/platform/asap7.sha256",
                        help="relative path and sha256 of every copied file")
    args = parser.parse_args()

    source = pathlib.Path(args.source).resolve()
    dest = pathlib.Path(args.dest)
    if not source.is_dir():
        sys.exit(f"error: no platform at {source}")

    files = sorted(path for path in source.rglob("*") if path.is_file())
    relative = [path.relative_to(source).as_posix() for path in files]

    # the withdrawn views must be there to drop
    missing = [kind for kind, name in WITHDRAWN_VIEWS.items() if name not in relative]
    if missing:
        sys.exit(f"error: {source} lacks the {', '.join(missing)} view of {WITHDRAWN}; check the kit version")
    dropped = set(WITHDRAWN_VIEWS.values())

    # a file that names the shape would need an edit, and the release changes nothing else
    others = [name for path, name in zip(files, relative)
              if name not in dropped and (WITHDRAWN in name or WITHDRAWN.encode() in text_of(path))]
    if others:
        sys.exit(f"error: these files name {WITHDRAWN} and would need an edit: {', '.join(others)}")

    # copy into a fresh folder, then swap it in
    staging = dest.with_name(dest.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    manifest = []
    for path, name in zip(files, relative):
        if name in dropped:
            continue
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
        digest = sha256(target)
        if digest != sha256(path):
            sys.exit(f"error: {name} changed while it was copied")
        manifest.append(f"{digest}  {name}\n")

    shutil.rmtree(dest, ignore_errors=True)
    staging.rename(dest)
    pathlib.Path(args.manifest).write_text("".join(manifest))
    print(f"{dest}: {len(manifest)} files copied from {source}, {len(dropped)} dropped ({', '.join(sorted(dropped))})")


if __name__ == "__main__":
    main()

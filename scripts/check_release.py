#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

WITHDRAWN = "fakeram_256x128"

# cell name, optional parameters, instance name, then the pin list
VERILOG_INSTANCE = re.compile(
    rf"^\s*{WITHDRAWN}\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)
DEF_COMPONENT = re.compile(rf"^\s*-\s+(\S+)\s+{WITHDRAWN}\b", re.M)


def contents(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def kind_of(path):
    name = path.name.removesuffix(".gz")
    for kind, suffixes in {"verilog": (".v", ".sv", ".vg"), "def": (".def",)}.items():
        if name.endswith(suffixes):
            return kind
    return "layout"


def instances(path):
    data = contents(path)
    kind = kind_of(path)
    if kind == "layout":
        return [f"{path}: names {WITHDRAWN}"] if WITHDRAWN.encode() in data else []
    text = data.decode(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S) if kind == "verilog" else re.sub(r"#[^\n]*", " ", text)
    pattern = VERILOG_INSTANCE if kind == "verilog" else DEF_COMPONENT
    return [f"{path}: instance {match[1]} of {WITHDRAWN}" for match in pattern.finditer(text)]


def platform_findings(root):
    findings = []
    for path in sorted(root.rglob("*")):
        if WITHDRAWN in path.name:
            findings.append(f"{path}: file of the withdrawn shape")
        elif path.is_file() and WITHDRAWN.encode() in contents(path):
            findings.append(f"{path}: names {WITHDRAWN}")
    return findings


def main():
    parser = argparse.ArgumentParser(description=f"fail where {WITHDRAWN} is still present")
    parser.add_argument("--platform", type=pathlib.Path, help="a platform copy to search whole")
    parser.add_argument("files", nargs="*", type=pathlib.Path, help="netlists, DEF and layouts")
    args = parser.parse_args()
    if not args.platform and not args.files:
        parser.error("give a platform folder or files to check")

    findings = []
    try:
        if args.platform:
            if not args.platform.is_dir():
                raise OSError(f"no platform folder {args.platform}")
            findings += platform_findings(args.platform)
        for path in args.files:
            findings += instances(path)
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        sys.exit(f"release check could not run: {error}")

    for line in findings:
        print(line)
    checked = ([f"platform {args.platform}"] if args.platform else []) + [str(path) for path in args.files]
    if findings:
        sys.exit(f"release check FAILED: {len(findings)} findings of {WITHDRAWN}")
    print(f"release check passed: no {WITHDRAWN} in {', '.join(checked)}")


if __name__ == "__main__":
    main()

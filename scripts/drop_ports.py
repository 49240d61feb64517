#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a gate netlist with output ports of its top turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output of the top to drop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"^\s*module\s+\\?{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())

    ports = [name.strip() for name in header[1].split(",")]
    kept = [name for name in ports if name not in args.port]
    missing = sorted(set(args.port) - set(ports))
    if missing:
        sys.exit(f"error: {args.top} has no port {', '.join(missing)}")

    body = text[header.end():body_end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"error: the declaration of output {port} was not found once in {args.top}")

    head = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()]
    open(args.output, "w").write(head + body + text[body_end:])


if __name__ == "__main__":
    main()

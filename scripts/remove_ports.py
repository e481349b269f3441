#!/usr/bin/env python3
"""Crete-SLL output port removal."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn outputs of a flat netlist's top module into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"error: module {args.top} not found in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]

    for port in args.port:
        if port not in ports:
            sys.exit(f"error: {args.top} has no port {port}")
        ports.remove(port)

        # Declare the port as a wire, so its driver stays and nothing reads it
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"error: no output declaration of {port}")
        print(f"removed output {port}")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports made internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"{port} is not a port of {args.netlist}")
        names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # The port's nets stay as wires, so the cells that drove it keep their connections.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"{port}: expected one output declaration, found {count}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copies a flat netlist with the data pin of each named register driven from a new input port of its own,
cut_0, cut_1 and so on in the order given, so that two netlists cut alike compare equal at every other
register whatever those registers' next states are."""
import argparse
import re
import sys

HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = re.split(r"(?<=;\n)", text)
    ports = {name: f"cut_{index}" for index, name in enumerate(args.register)}
    found = set()
    for number, statement in enumerate(statements):
        match = HEAD.match(statement)
        if not match or match.group(2).lstrip("\\") not in ports:
            continue
        name = match.group(2).lstrip("\\")
        pin = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(args.pin))
        edited, count = pin.subn(f".{args.pin}({ports[name]})", statement)
        if count != 1:
            sys.exit(f"cut: FAIL {name} has no pin {args.pin}")
        statements[number] = edited
        found.add(name)
    missing = [name for name in args.register if name not in found]
    if missing:
        sys.exit(f"cut: FAIL no register {missing[0]} in {args.netlist}")

    text = "".join(statements)
    header = re.search(r"^(module\s+\w+\s*\()(.*?)(\);)", text, re.S | re.M)
    if not header:
        sys.exit(f"cut: FAIL no module header in {args.netlist}")
    names = ", ".join(ports.values())
    declarations = "".join(f"  input {port};\n" for port in ports.values())
    text = text[:header.start(2)] + header.group(2) + ", " + names + text[header.end(2):header.end()] + "\n" + \
        declarations + text[header.end():]
    with open(args.output, "w") as output:
        output.write(text)
    for name, port in ports.items():
        print(f"cut: {name} pin {args.pin} driven from {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

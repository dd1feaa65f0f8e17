#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one pin of chosen instances tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="a constant such as 1'b0")
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--instance", help="instance name, as the netlist writes it without the escape")
    chosen.add_argument("--master", help="cell name pattern, for every instance of it")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = re.split(r"(?<=;\n)", text)
    changed = []
    for number, statement in enumerate(statements):
        match = HEAD.match(statement)
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if args.instance is not None and name != args.instance:
            continue
        if args.master is not None and not fnmatch.fnmatchcase(master, args.master):
            continue
        pin = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(args.pin))
        edited, count = pin.subn(f".{args.pin}({args.value})", statement)
        if count != 1:
            sys.exit(f"fault: {name} has no pin {args.pin}")
        statements[number] = edited
        changed.append(name)

    if not changed:
        sys.exit("fault: no instance matched")
    with open(args.output, "w") as output:
        output.write("".join(statements))
    for name in changed:
        print(f"fault: {name} pin {args.pin} tied to {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

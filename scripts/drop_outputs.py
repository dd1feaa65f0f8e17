#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports of its top module turned into inner wires, and
the instances of chosen cells taken out with their output nets tied low."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port name, as declared")
    parser.add_argument("--tie-cell", action="append", default=[], metavar="CELL:PIN",
                        help="cell whose instances go, their PIN's net tied low")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop outputs: FAIL no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop outputs: FAIL {port} is not a port of {args.netlist}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop outputs: FAIL {port} has no output declaration")
        ports.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    for choice in args.tie_cell:
        cell, _, pin = choice.partition(":")
        instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\((.*?)\);\n", re.M | re.S)
        ties = []
        for match in instance.finditer(text):
            net = re.search(r"\." + re.escape(pin) + r"\(([^)]*)\)", match.group(1))
            if not net:
                sys.exit(f"drop outputs: FAIL an instance of {cell} has no pin {pin}")
            ties.append(f" assign {net.group(1).strip()} = 1'b0;\n")
        if not ties:
            sys.exit(f"drop outputs: FAIL no instance of {cell}")
        text = instance.sub("", text)
        text = re.sub(r"^endmodule", "".join(ties) + "endmodule", text, count=1, flags=re.M)
        print(f"drop outputs: {len(ties)} instances of {cell} taken out, their {pin} tied low")
    open(args.output, "w").write(text)
    print(f"drop outputs: {', '.join(args.port)} taken off {args.netlist}")


if __name__ == "__main__":
    main()

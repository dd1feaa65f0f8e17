#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# cells a chain may pass through: output pin and whether it inverts
PASS_THROUGH = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", False),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", True),
    (re.compile(r"^DLL"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"^SDF[HL]")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as netlist:
        statement = ""
        for line in netlist:
            if not statement and not re.match(r"^\s*[A-Za-z_]\w*\s+(\\|[A-Za-z_])", line):
                continue
            if re.match(r"^\s*(input|output|inout|wire|module|endmodule|assign)\b", line):
                if line.lstrip().startswith("assign"):
                    sys.exit(f"scan: assign statements are not traced: {line.strip()}")
                continue
            statement += line
            if not line.rstrip().endswith(");"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"scan: statement not understood in {path}: {statement.strip()[:200]}")
            statement = ""
            master, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            name = net_name(name)
            cells[name] = (master, pins)
            for pin, net in pins.items():
                loads[net].append((name, pin))
    return cells, loads


# scan inputs and ports reached from a net through buffers, inverters and lockup latches
def next_stage(net, cells, loads):
    found = []
    lockups = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current):
            found.append((current, None, inversions))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, pins.get("QN"), inversions + 1))
                continue
            for pattern, input_pin, output_pin, inverts in PASS_THROUGH:
                if pattern.match(master) and pin == input_pin and output_pin in pins:
                    if master.startswith("DLL"):
                        lockups.append(name)
                    pending.append((pins[output_pin], inversions + int(inverts)))
    return found, lockups


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = []
    lockups = 0
    inversions = 0
    while True:
        found, latches = next_stage(net, cells, loads)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            targets = ", ".join(item[0] for item in found) or "nothing"
            return flops, lockups, inversions, f"after {len(flops)} flops, {where} reaches {targets}"
        target, output, steps = found[0]
        lockups += len(latches)
        inversions += steps
        if output is None:
            if target != f"scan_out[{chain}]":
                return flops, lockups, inversions, f"ends at {target}"
            return flops, lockups, inversions, None
        if target in flops:
            return flops, lockups, inversions, f"loops back to {target}"
        flops.append(target)
        net = output


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i].")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", help="SystemVerilog include with the lengths and inversions")
    parser.add_argument("--member", metavar="CHAIN:POSITION", help="print the name of one flop and stop")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    if args.member:
        chain, position = map(int, args.member.split(":"))
        flops = trace(chain, cells, loads)[0]
        if position >= len(flops):
            sys.exit(f"scan: chain {chain} has only {len(flops)} flops")
        print(flops[position])
        return 0

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        sys.exit(f"scan: no scan flops in {args.netlist}")

    failures = []
    lengths = []
    inverts = []
    stitched = set()
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverts':>7}  first -> last")
    for chain in range(args.chains):
        flops, lockups, inversions, fault = trace(chain, cells, loads)
        stitched.update(flops)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        ends = f"{flops[0]} -> {flops[-1]}" if flops else "-"
        print(f"{chain:>5} {len(flops):>6} {lockups:>7} {inversions % 2:>7}  {ends}")
        if fault:
            failures.append(f"chain {chain} is broken: {fault}")

    # every scan flop on exactly one chain, lengths within one flop
    loose = scan_flops - stitched
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")
    spread = max(lengths) - min(lengths)
    print(f"scan: {len(stitched)} of {len(scan_flops)} scan flops in {args.chains} chains, "
          f"{min(lengths)} to {max(lengths)} flops a chain")
    print(f"check {'chain_length_spread':<24} {spread:6d} <= {1:6d}  {'PASS' if spread <= 1 else 'FAIL'}")
    if spread > 1:
        failures.append(f"chains differ by {spread} flops, more than one")

    if args.include and not failures:
        with open(args.include, "w") as include:
            include.write("// written by scripts/scan_chains.py from " + args.netlist + "\n")
            include.write(f"localparam int CHAINS = {args.chains};\n")
            include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    print("SCAN TRACE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

# The timer keys a net's parasitics to the highest net of its hierarchy, so the engine's port nets,
# read with -path under the instance, are left without wires in a chip top. This writes them again as
# nets of the top, with the top's pins joined at the engine's pin. Coupling is grounded, as the timer
# does by default.

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def bits(net, widths):
    if net in widths:
        high, low = widths[net]
        return [f"{net}[{bit}]" for bit in range(low, high + 1)]
    return [net]


def read_top(path, engine):
    widths = {}
    pins = {}
    ports = {}
    engine_nets = {}
    with open(path) as file:
        for line in file:
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    for bit in bits(name, widths):
                        ports[bit] = "I" if kind == "input" else "O"
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            master, name, body = match.groups()
            for pin, net in CONNECTION.findall(body):
                if name == engine:
                    for index, bit in enumerate(bits(net, widths)):
                        port = pin if net not in widths else f"{pin}[{index + widths[net][1]}]"
                        engine_nets[port] = bit
                else:
                    direction = "O" if pin in ("Q", "QN", "Y") else "I"
                    pins.setdefault(net, []).append((f"{name}:{pin}", direction))
    if not engine_nets:
        sys.exit(f"port_parasitics: no instance {engine} in {path}")
    return engine_nets, pins, ports


def read_spef(path):
    header = []
    names = {}
    nets = {}
    with open(path) as file:
        lines = file.read().split("\n")
    index = 0
    section = "header"
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            fields = line.split()
            body = []
            index += 1
            while lines[index] != "*END":
                body.append(lines[index])
                index += 1
            nets[fields[1]] = body
        elif section == "header" and line.startswith("*") and not line.startswith("*DESIGN "):
            header.append(line)
        elif section == "map" and line.startswith("*"):
            key, name = line.split(maxsplit=1)
            names[key] = name
        index += 1
    return header, names, nets


def main():
    parser = argparse.ArgumentParser(description="Write the engine's port nets as nets of the chip top.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine", default="u_engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    engine_nets, top_pins, top_ports = read_top(args.top, args.engine)
    header, names, nets = read_spef(args.spef)
    by_name = {}
    for key, name in names.items():
        by_name[name] = key

    written = 0
    for expected in ("*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []"):
        if expected not in header:
            sys.exit(f"port_parasitics: {args.spef} does not have {expected}")
    units = [line for line in header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"))]
    if len(units) != 4:
        sys.exit(f"port_parasitics: {args.spef} does not give four units")
    out = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"chip_top\"", "*DATE \"\"", "*VENDOR \"\"",
           f"*PROGRAM \"{sys.argv[0]}\"", "*VERSION \"\"", "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"",
           "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []"] + units + [""]
    for port, top_net in sorted(engine_nets.items()):
        key = by_name.get(port)
        if key is None or key not in nets:
            sys.exit(f"port_parasitics: the engine's SPEF has no net for port {port}")
        body = nets[key]
        caps = {}
        resistors = []
        connections = []
        pins = set()
        section = None
        for line in body:
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CONN":
                if fields[0] == "*P":
                    continue
                if fields[0] != "*I":
                    sys.exit(f"port_parasitics: connection not understood in port {port}: {line}")
                owner, pin = fields[1].split(":", 1)
                pins.add(fields[1])
                connections.append(f"*I {args.engine}/{names.get(owner, owner)}:{pin} {fields[2]}")
            elif section == "*CAP":
                # a coupling capacitor may name the other net's node first
                own = [node for node in fields[1:-1] if on_net(node, port, key, pins)]
                if len(fields) not in (3, 4) or len(own) != 1 and len(fields) == 4 or not own:
                    sys.exit(f"port_parasitics: capacitor not understood in port {port}: {line}")
                node = translate(own[0], port, key, top_net, pins, names, args.engine)
                caps[node] = caps.get(node, 0.0) + float(fields[-1])
            elif section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"port_parasitics: resistor not understood in port {port}: {line}")
                resistors.append((translate(fields[1], port, key, top_net, pins, names, args.engine),
                                  translate(fields[2], port, key, top_net, pins, names, args.engine), float(fields[3])))
            else:
                sys.exit(f"port_parasitics: line outside a section in port {port}: {line}")

        # the top's own pins meet the engine's pin, through a milliohm each
        joined = list(top_pins.get(top_net, []))
        if top_net in top_ports:
            joined.append((top_net, top_ports[top_net]))
        if not joined:
            sys.exit(f"port_parasitics: nothing of the top is on net {top_net}")
        for pin, direction in joined:
            prefix = "*P" if ":" not in pin else "*I"
            connections.append(f"{prefix} {pin} {direction}")
            resistors.append((f"{top_net}:0", pin, 0.001))
            caps.setdefault(pin, 0.0)

        total = sum(caps.values())
        out.append(f"*D_NET {top_net} {total:.6g}")
        out.append("*CONN")
        out += connections
        out.append("*CAP")
        out += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(sorted(caps.items()), 1)]
        out.append("*RES")
        out += [f"{number} {a} {b} {value:.6g}" for number, (a, b, value) in enumerate(resistors, 1)]
        out.append("*END")
        out.append("")
        written += 1

    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"port_parasitics: {written} port nets of {args.engine} written as nets of the top")


def on_net(token, port, key, pins):
    owner, _, tail = token.partition(":")
    return token == port or token in pins or owner == key and tail.isdigit()


def translate(token, port, key, top_net, pins, names, engine):
    if token == port:
        return f"{top_net}:0"
    owner, _, tail = token.partition(":")
    if owner == key and tail.isdigit():
        return f"{top_net}:{tail}"
    if token in pins:
        return f"{engine}/{names.get(owner, owner)}:{tail}"
    sys.exit(f"port_parasitics: node {token} is not on the net of port {port}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Adds the routed length by layer, the span of the pins and the detour to a table of nets.

Reads the nets named in the table's 'net' column from a routed DEF. The span is the half
perimeter of the box round the net's cells and ports, and the detour is routed length over span.
"""
import argparse
import csv
import re
import sys


def parse_def(path, wanted):
    units, cells, ports, nets = 1000, {}, {}, {}
    section, entry = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text, entry = " ".join(entry), []
        name = re.match(r"\s*-\s+(\S+)", text)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        if section == "COMPONENTS" and place:
            cells[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
        elif section == "PINS" and place:
            ports[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
        elif section == "NETS" and name in wanted:
            nets[name] = text
    return units, cells, ports, nets


def routed_lengths(text, units):
    lengths = {}
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points, i = [], 1
        while i < len(tokens):
            if tokens[i] == "RECT":
                i = tokens.index(")", i) + 1
            elif tokens[i] == "(":
                x, y = tokens[i + 1], tokens[i + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                i = tokens.index(")", i) + 1
            elif tokens[i] in ("+", ";"):
                break
            else:
                i += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table)))
    wanted = {row["net"].replace("\\", "") for row in rows}
    units, cells, ports, nets = parse_def(args.def_file, wanted)
    missing = wanted - set(nets)
    if missing:
        sys.exit(f"net geometry: {len(missing)} nets not in {args.def_file}, such as {sorted(missing)[:3]}")

    fields = list(rows[0].keys()) + ["span_um", "routed_um", "detour", "by_layer"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            text = nets[row["net"].replace("\\", "")]
            points = []
            for inst, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    points.append(ports.get(_pin.replace("\\", "")))
                else:
                    points.append(cells.get(inst))
            points = [p for p in points if p]
            span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
            lengths = routed_lengths(text, units)
            routed = sum(lengths.values())
            row.update(span_um=f"{span:.1f}", routed_um=f"{routed:.1f}", detour=f"{routed / max(span, 1.0):.2f}",
                       by_layer=" ".join(f"{layer}:{length:.0f}" for layer, length in sorted(lengths.items())))
            writer.writerow(row)
    print(open(args.out).read())


if __name__ == "__main__":
    main()

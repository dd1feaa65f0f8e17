#!/usr/bin/env python3
"""Counts the cells that layout repair added to a placed or routed DEF, by reason and by unit.

The reason is read from the name that the repair gave the cell, and the unit is that of the
nearest cell downstream whose name carries one (registers and macros keep their units' names). Names that no reason matches
are counted as unknown, and the script fails if any repair-like name is left unparsed.
"""
import argparse
import collections
import re
import sys

REASONS = [
    ("slew", re.compile(r"^load_slew\d+$")),
    ("capacitance", re.compile(r"^load_cap\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("wire length", re.compile(r"^wire\d+$")),
    ("setup (rebuffer)", re.compile(r"^rebuffer\d+$")),
    ("setup (split)", re.compile(r"^split\d+$")),
    ("setup (rebuilt logic)", re.compile(r"^remap\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^((input|output)\d+|port_buffer_\w+)$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|delaybuf)_?\S*$")),
]
REPAIR_LIKE = re.compile(r"^[a-z_]+\d+$")
PHYSICAL = re.compile(r"^(TAP_|FILLER|PHY_|scan_out_buffer_|scan_lockup_|spare_\d+_\d+_)")


def read_def(path):
    cells, nets = {}, {}
    section = None
    entry = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        if section == "COMPONENTS":
            m = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if m:
                cells[m.group(1).replace("\\", "")] = m.group(2)
        else:
            m = re.match(r"\s*-\s+(\S+)", text)
            if m:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets[m.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return cells, nets


def read_lef_areas(paths):
    areas, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def reason_of(name):
    for reason, pattern in REASONS:
        if pattern.match(name):
            return reason
    return None


def unit_of(name):
    m = re.match(r"^(u_[a-z_]+)[.\[]", name)
    return m.group(1) if m else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="table file; printed as well")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF whose SIZE gives each master's area; repeat for each; adds area rows")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    if not cells or not nets:
        sys.exit(f"repair cells: no COMPONENTS or NETS read from {args.def_file}")
    drives = collections.defaultdict(list)
    for net, pins in nets.items():
        outputs = [inst for inst, pin in pins if inst != "PIN" and pin in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
        for driver in outputs:
            drives[driver].extend(inst for inst, pin in pins if inst != driver)

    # the unit of the nearest named cell downstream; synthesized gates carry no unit in their names
    def served_unit(name):
        frontier, seen = [name], {name}
        while frontier:
            following = []
            for cell in frontier:
                for load in drives.get(cell, []):
                    if load == "PIN":
                        return "port"
                    if unit_of(load) != "top":
                        return unit_of(load)
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
            frontier = following
        return None

    lef_areas = read_lef_areas(args.lef)
    area_by_reason = collections.Counter()
    by_reason = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    unparsed = []
    for name, master in cells.items():
        if PHYSICAL.match(name) or "." in name or "[" in name or master.startswith("fakeram"):
            continue
        reason = reason_of(name)
        if reason is None:
            if REPAIR_LIKE.match(name):
                unparsed.append(name)
            continue
        by_reason[reason] += 1
        if lef_areas:
            if master not in lef_areas:
                sys.exit(f"repair cells: no LEF size for {master} of {name}")
            area_by_reason[reason] += lef_areas[master]
        by_unit[served_unit(name) or "unknown"][reason] += 1

    reasons = [r for r, _ in REASONS if by_reason[r]]
    lines = [f"repair cells in {args.def_file}: {sum(by_reason.values())} of {len(cells)} placed cells"]
    lines.append(f"{'unit':<14}" + "".join(f"{r:>24}" for r in reasons) + f"{'all':>8}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        lines.append(f"{unit:<14}" + "".join(f"{row[r]:>24}" for r in reasons) + f"{sum(row.values()):>8}")
    lines.append(f"{'all':<14}" + "".join(f"{by_reason[r]:>24}" for r in reasons) + f"{sum(by_reason.values()):>8}")
    if lef_areas:
        lines.append(f"{'area um2':<14}" + "".join(f"{area_by_reason[r]:>24.2f}" for r in reasons)
                     + f"{sum(area_by_reason.values()):>8.2f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        open(args.out, "w").write(text + "\n")
    if unparsed:
        sys.exit(f"repair cells: {len(unparsed)} names match no reason, such as {unparsed[:5]}")


if __name__ == "__main__":
    main()

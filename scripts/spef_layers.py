#!/usr/bin/env python3
"""Compares the parasitics of one routed DEF in two or more SPEF files, layer by layer.

The first SPEF is the reference. Clock nets and nets of a non-default rule are left out of the
layer figures.
"""
import argparse
import re
import sys

import numpy

from net_geometry import parse_def, routed_lengths

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
VIA_NAME = re.compile(r"(?i)via(\d)_?\d\w*")


# parse_def keeps the nets that its second argument contains
class EveryNet:
    def __contains__(self, name):
        return True


def net_shapes(def_file):
    units, _, _, nets = parse_def(def_file, EveryNet())
    shapes = {}
    for name, text in nets.items():
        head, _, routes = text.partition("+")
        vias = {}
        for word in routes.split():
            match = VIA_NAME.fullmatch(word)
            if match:
                cut = f"V{match.group(1)}"
                vias[cut] = vias.get(cut, 0) + 1
        shapes[name] = {"lengths": routed_lengths(text, units), "vias": vias,
                        "pins": len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)),
                        "plain": "USE CLOCK" not in text and "NONDEFAULTRULE" not in text}
    return shapes


def parse_spef(path):
    """Net name -> (total C, ground C, coupling C in fF, sum of resistors in ohms)."""
    names, nets = {}, {}
    c_scale, r_scale = 1.0, 1.0
    section, net = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section == "map":
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            section = None
        if words[0] == "*C_UNIT":
            c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif words[0] == "*R_UNIT":
            r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif words[0] == "*D_NET":
            net = [names.get(words[1], words[1].replace("\\", "")), float(words[2]) * c_scale, 0.0, 0.0, 0.0]
        elif words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            nets[net[0]] = tuple(net[1:])
            section = None
        elif section == "*CAP":
            net[2 if len(words) == 3 else 3] += float(words[-1]) * c_scale
        elif section == "*RES":
            net[4] += float(words[-1]) * r_scale
    return nets


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:>{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(cell):>{width}}" for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", required=True, help="LABEL=PATH, the reference first")
    parser.add_argument("--share", type=float, default=0.9, help="share of a net's wire on one layer")
    parser.add_argument("--min-length", type=float, default=5.0, help="um of wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shapes = net_shapes(args.def_file)
    spefs = {}
    for item in args.spef:
        label, path = item.split("=", 1)
        spefs[label] = parse_spef(path)
    reference_label = next(iter(spefs))
    names = sorted(name for name in shapes if sum(shapes[name]["lengths"].values()) > 0
                   and all(name in spef for spef in spefs.values()) and spefs[reference_label][name][0] > 0)
    if not names:
        sys.exit(f"spef layers: no routed net of {args.def_file} is in every SPEF")
    lengths = numpy.array([[shapes[name]["lengths"].get(metal, 0.0) for metal in METALS] for name in names])
    vias = numpy.array([[shapes[name]["vias"].get(cut, 0) for cut in CUTS] for name in names])
    pins = numpy.array([shapes[name]["pins"] for name in names], dtype=float)
    plain = numpy.array([shapes[name]["plain"] for name in names])
    values = {label: numpy.array([spef[name] for name in names]) for label, spef in spefs.items()}
    wire = lengths.sum(axis=1)
    reference = values[reference_label]
    lines = [f"{args.def_file}: {len(names)} routed nets in every SPEF; C in fF, R in ohms", ""]

    # whole design
    rows = []
    for label, value in values.items():
        rows.append([label, f"{numpy.median(value[:, 0]):.3f}", f"{value[:, 0].sum() / 1e3:.1f}",
                     f"{value[:, 1].sum() / 1e3:.1f}", f"{value[:, 2].sum() / 1e3:.1f}",
                     f"{numpy.median(value[:, 3]):.1f}", f"{numpy.median(value[:, 0] / reference[:, 0]):.3f}",
                     f"{numpy.median(value[:, 0]) / numpy.median(reference[:, 0]):.3f}"])
    lines += table(["SPEF", "median C", "sum C pF", "sum Cg pF", "sum Cc pF", "median R", "median ratio",
                    "ratio of medians"], rows)

    for label, value in list(values.items())[1:]:
        # nets mostly on one layer, per um of wire
        lines.append(f"{label} against {reference_label}, per um on nets with {args.share:.0%} of their wire "
                     f"on one layer and {args.min_length:g} um or more")
        rows = []
        for index, metal in enumerate(METALS):
            chosen = plain & (wire >= args.min_length) & (lengths[:, index] >= args.share * wire)
            if not chosen.any():
                rows.append([metal, 0] + [""] * 10)
                continue
            before, after = reference[chosen] / wire[chosen, None], value[chosen] / wire[chosen, None]
            change = [100 * (numpy.median(after[:, column] / before[:, column]) - 1) for column in (0, 3)]
            rows.append([metal, chosen.sum(), *(f"{numpy.median(x):.4f}" for x in (
                before[:, 1], before[:, 2], before[:, 0], after[:, 1], after[:, 2], after[:, 0])),
                f"{change[0]:+.1f}", f"{numpy.median(before[:, 3]):.2f}", f"{numpy.median(after[:, 3]):.2f}",
                f"{change[1]:+.1f}"])
        lines += table(["layer", "nets", "ref Cg", "ref Cc", "ref C", "Cg", "Cc", "C", "dC %", "ref R", "R",
                        "dR %"], rows)

        # least squares of each plain net's C on its wire per layer, its vias and its pins
        lines.append(f"{label} against {reference_label}, fitted C per um, via and pin; dC pF is the term's "
                     f"share of the difference")
        terms = numpy.hstack([lengths, vias, pins[:, None]])[plain]
        amounts = terms.sum(axis=0)
        fits = [numpy.linalg.lstsq(terms, y[plain], rcond=None)[0]
                for y in (reference[:, 0], value[:, 0], value[:, 0] - reference[:, 0])]
        rows = [[term, f"{amount:.0f}", f"{before:.4f}", f"{after:.4f}", f"{difference:+.4f}",
                 f"{100 * difference / before:+.1f}", f"{difference * amount / 1e3:+.2f}"]
                for term, amount, before, after, difference in zip(METALS + CUTS + ["pin"], amounts, *fits)]
        lines += table(["term", "um or count", "ref C", "C", "dC", "dC %", "dC pF"], rows)
        lines.append(f"{plain.sum()} nets fitted; C {(value[plain, 0] - reference[plain, 0]).sum() / 1e3:+.2f} pF "
                     f"against {reference[plain, 0].sum() / 1e3:.2f} pF of {reference_label}")
        lines.append("")

    open(args.out, "w").write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Ratio of extracted to estimated wire capacitance over the nets that scripts/wire_estimate.tcl wrote."""
import argparse
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--least-ff", type=float, default=0.05, help="nets with less estimated wire are left out")
args = parser.parse_args()

pairs = []
with open(args.report) as report:
    header = report.readline().split()
    if header != ["net", "estimated_ff", "extracted_ff"]:
        sys.exit(f"wire_ratio: {args.report} is not a wire estimate report")
    for number, line in enumerate(report, 2):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"wire_ratio: line {number} of {args.report} is not a net and two capacitances")
        pairs.append((float(words[1]), float(words[2])))
kept = [(estimate, extract) for estimate, extract in pairs if estimate >= args.least_ff]
if not kept:
    sys.exit(f"wire_ratio: no net of {args.report} has {args.least_ff} fF of estimated wire")

ratios = sorted(extract / estimate for estimate, extract in kept)
print(f"nets {len(pairs)}, kept {len(kept)} with {args.least_ff} fF or more estimated")
print(f"median extracted / estimated {statistics.median(ratios):.3f}")
print(f"quartiles {ratios[len(ratios) // 4]:.3f} {ratios[3 * len(ratios) // 4]:.3f}")
print(f"sum extracted / estimated {sum(e for _, e in kept) / sum(s for s, _ in kept):.3f}")
for low, high in ((0.05, 0.5), (0.5, 2.0), (2.0, 5.0), (5.0, 1e9)):
    band = [extract / estimate for estimate, extract in kept if low <= estimate < high]
    if band:
        print(f"estimate {low:g} to {high:g} fF: {len(band)} nets, median {statistics.median(band):.3f}")

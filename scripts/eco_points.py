#!/usr/bin/env python3
"""Reads the equivalence report of a sweep that lists the points left, and passes only when the registers
whose next state differs are exactly those listed, and no point is left undecided."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", required=True, help="one register a line, # for comments")
    args = parser.parse_args()

    expected = {line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")}
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"points: FAIL no report: {error}")
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("points: FAIL the designs were proved equal, so no register differs")
    if len(reasons) != 1:
        sys.exit(f"points: FAIL the report has no list of points left (verdict {report.get('verdict')}, "
                 f"why: {report.get('why')})")
    detail = reasons[0].get("detail", "")
    undecided = re.search(r"(\d+) are not decided", detail)
    if not undecided:
        sys.exit(f"points: FAIL unread detail: {detail}")
    differing = set()
    for item in reasons[0].get("objects", []):
        match = re.match(r"^differs (\S+):data$", item)
        if not match:
            sys.exit(f"points: FAIL a point left that does not differ at a register's data: {item}")
        differing.add(match.group(1))
    for name in sorted(differing - expected):
        print(f"points: FAIL {name} differs, which is not listed")
    for name in sorted(expected - differing):
        print(f"points: FAIL {name} is listed but does not differ")
    if int(undecided.group(1)):
        print(f"points: FAIL {undecided.group(1)} points undecided")
    if differing != expected or int(undecided.group(1)):
        return 1
    print(f"points: PASS exactly the {len(expected)} listed registers differ, and no other point is left")
    return 0


if __name__ == "__main__":
    sys.exit(main())

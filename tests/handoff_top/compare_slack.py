#!/usr/bin/env python3
import argparse
import re
import sys

# pin groups as the integration notes give them, first match wins
GROUPS = [
    ("s_axis inputs", r"s_axis_(tdata\[\d+\]|tvalid|tuser|tlast)"),
    ("s_axis_tready", r"s_axis_tready"),
    ("m_axis outputs", r"m_axis_(tdata\[\d+\]|tvalid|tuser|tlast)"),
    ("m_axis_tready", r"m_axis_tready"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("scan_en, scan_mode", r"scan_en|scan_mode"),
    ("rst_n", r"rst_n"),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, pin):
            return name
    sys.exit(f"compare: pin {pin} is in no group")


def read_table(path):
    rows = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["pin", "setup_ps", "hold_ps"]:
            sys.exit(f"compare: {path} does not start with the pin table's header")
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare: line not understood in {path}: {line.strip()}")
            for value in fields[1:]:
                if value != "untimed" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                    sys.exit(f"compare: slack not understood in {path}: {line.strip()}")
            rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"compare: {path} has no pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold the chip's slack through each engine pin with the model to flat timing.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--optimistic", type=float, default=2.0, help="largest optimism of the model, ps")
    parser.add_argument("--pessimistic", type=float, default=20.0, help="largest pessimism of the model, ps")
    parser.add_argument("--measure", action="store_true", help="report the differences and judge no bound")
    args = parser.parse_args()

    model = read_table(args.model)
    flat = read_table(args.flat)
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        sys.exit(f"compare: the two tables name different pins: {' '.join(missing[:10])}")

    # model less flat: positive where the model promises more slack than flat timing gives
    failures = []
    ranges = {}
    for pin in sorted(model):
        group = group_of(pin)
        for index, check in enumerate(["setup", "hold"]):
            a, b = model[pin][index], flat[pin][index]
            if a == "untimed" and b == "untimed":
                continue
            if a == "untimed" or b == "untimed":
                failures.append(f"{pin} {check} is timed {'flat' if a == 'untimed' else 'by the model'} only")
                continue
            difference = float(a) - float(b)
            low, high = ranges.get((group, check), ((difference, pin), (difference, pin)))
            ranges[(group, check)] = (min(low, (difference, pin)), max(high, (difference, pin)))
            if difference > args.optimistic:
                failures.append(f"{pin} {check} model {float(a):+.1f} ps, flat {float(b):+.1f} ps, "
                                f"{difference:.1f} ps optimistic")
            elif difference < -args.pessimistic:
                failures.append(f"{pin} {check} model {float(a):+.1f} ps, flat {float(b):+.1f} ps, "
                                f"{-difference:.1f} ps pessimistic")
    if not ranges:
        sys.exit("compare: no pin is timed in both tables")

    print(f"model check {args.label}: model less flat, by pin group (positive is optimistic)")
    for name, _ in GROUPS:
        for check in ["setup", "hold"]:
            if (name, check) in ranges:
                (low, low_pin), (high, high_pin) = ranges[(name, check)]
                print(f"model check {args.label}: {name:18s} {check:5s} {low:+6.1f} ps ({low_pin}) to {high:+6.1f} ps ({high_pin})")
    for failure in failures:
        print(f"model check {args.label}: FAIL {failure}")
    if args.measure:
        print(f"model check {args.label}: measured, {len(failures)} pins beyond the bounds, which were not judged")
        return
    verdict = "FAIL" if failures else "PASS"
    print(f"MODEL CHECK {args.label} {verdict} (at most {args.optimistic:g} ps optimistic, {args.pessimistic:g} ps pessimistic)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

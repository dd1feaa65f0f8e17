#!/usr/bin/env python3
import argparse
import sys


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
            rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"compare: {path} has no pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the chip's slack through the engine's pins, model against flat.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    model = read_table(args.model)
    flat = read_table(args.flat)
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        sys.exit(f"compare: the two tables name different pins: {' '.join(missing[:10])}")

    for index, check in enumerate(["setup", "hold"]):
        differences = []
        only_flat = []
        only_model = []
        for pin in sorted(model):
            a, b = model[pin][index], flat[pin][index]
            if a == "untimed" and b == "untimed":
                continue
            if a == "untimed":
                only_flat.append(pin)
            elif b == "untimed":
                only_model.append(pin)
            else:
                differences.append((float(a) - float(b), pin, float(a), float(b)))
        if not differences:
            sys.exit(f"compare: no pin is timed for {check} in both tables")
        low = min(differences)
        high = max(differences)
        mean = sum(difference for difference, *_ in differences) / len(differences)
        print(f"compare {args.corner} {check}: {len(differences)} pins, model less flat from {low[0]:+.1f} ps ({low[1]}) "
              f"to {high[0]:+.1f} ps ({high[1]}), mean {mean:+.1f} ps")
        worst_model = min(differences, key=lambda item: item[2])
        worst_flat = min(differences, key=lambda item: item[3])
        print(f"compare {args.corner} {check}: worst pin {worst_model[1]} {worst_model[2]:+.1f} ps with the model, "
              f"worst pin {worst_flat[1]} {worst_flat[3]:+.1f} ps flat")
        for label, pins in (("flat only", only_flat), ("model only", only_model)):
            if pins:
                print(f"compare {args.corner} {check}: timed {label}: {' '.join(pins)}")


if __name__ == "__main__":
    main()

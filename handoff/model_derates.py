#!/usr/bin/env python3
import argparse
import re
import sys

# The model writer times the port checks with the constraints' derates but leaves them out of the
# clock-to-output, combinational and clock-tree arcs, which therefore read the underated delays. Every
# cell and wire of those paths carries the same derate, so this scales their delay tables by it: early
# times (the groups with an sdf_cond, as the writer's header says) by the early derate, the others by
# the late one. Transitions and checks stay as written. The cell's area becomes the die's outline.
# A pin that must be written under other case analysis can be taken whole from a second model of the
# same design and corner.

DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
SCALED_TYPES = DELAY_TYPES | {"min_clock_tree_path", "max_clock_tree_path"}


def read_derates(path):
    derates = {}
    with open(path) as file:
        for line in file:
            match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)\s*", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            elif line.startswith("set_timing_derate") and "fakeram_256x64" not in line:
                sys.exit(f"model_derates: derate not understood in {path}: {line.strip()}")
    if set(derates) != {"early", "late"}:
        sys.exit(f"model_derates: {path} gives no early and late derate for the whole design")
    return derates


def read_outline(path):
    scale = None
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and scale:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / scale * (y1 - y0) / scale
    sys.exit(f"model_derates: no units or die area in {path}")


def pin_group(lines, pin, path):
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        sys.exit(f"model_derates: no pin {pin} in {path}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return start, end + 1
    sys.exit(f"model_derates: pin {pin} is not closed in {path}")


def replace_pin(lines, pin, path):
    with open(path) as file:
        other = file.read().split("\n")
    start, end = pin_group(lines, pin, "the written model")
    other_start, other_end = pin_group(other, pin, path)
    group = other[other_start:other_end]
    kept = [line for line in lines[start:end] if "direction" in line]
    if kept != [line for line in group if "direction" in line]:
        sys.exit(f"model_derates: pin {pin} has another direction in {path}")
    return lines[:start] + group + lines[end:]


def scale_values(lines, factor):
    text = "\n".join(lines)
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda match: f"{float(match.group(0)) * factor:.5g}", text).split("\n")


def main():
    parser = argparse.ArgumentParser(description="Put the constraints' derates into a written timing model.")
    parser.add_argument("--model", required=True, help="Liberty as the model writer wrote it")
    parser.add_argument("--sdc", required=True, help="the mode's constraints that the model was written from")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed design, for its outline")
    parser.add_argument("--pin-model", action="append", default=[], metavar="PIN=FILE",
                        help="take the pin's group from another model written of the same design and corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    derates = read_derates(args.sdc)
    outline = read_outline(args.def_file)
    with open(args.model) as file:
        lines = file.read().split("\n")
    if not any("Early times stand in the groups with an sdf_cond" in line for line in lines[:10]):
        sys.exit(f"model_derates: {args.model} does not say which groups hold early times")
    replaced = []
    for option in args.pin_model:
        pin, _, path = option.partition("=")
        if not pin or not path:
            sys.exit(f"model_derates: --pin-model {option} is not PIN=FILE")
        lines = replace_pin(lines, pin, path)
        replaced.append(f"pin {pin} from {path}")

    out = []
    counts = {"early": 0, "late": 0}
    areas = 0
    index = 0
    group = None
    pin = None
    sides = {}
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            group = {"type": None, "early": False}
        elif group is not None and stripped.startswith("timing_type :"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("sdf_cond :"):
            group["early"] = True
        elif stripped.startswith("area :") and out and out[-1].strip().startswith('cell ("ffa_engine")'):
            line = re.sub(r"area : [0-9.]+", f"area : {outline:.3f}", line)
            areas += 1

        table = stripped.split("(")[0]
        if group is not None and table in DELAY_TABLES and group["type"] in SCALED_TYPES:
            # the table runs from its opening line to the line that closes its values
            end = index + 1
            while not lines[end].rstrip().endswith(");"):
                end += 1
            side = "early" if group["early"] or group["type"] == "min_clock_tree_path" else "late"
            if group["type"] == "max_clock_tree_path" and group["early"]:
                sys.exit("model_derates: a max_clock_tree_path group holds early times")
            out.append(line)
            out += scale_values(lines[index + 1:end + 1], derates[side])
            counts[side] += 1
            if group["type"] in DELAY_TYPES:
                sides.setdefault(pin, {"early": 0, "late": 0})[side] += 1
            index = end + 1
            continue
        out.append(line)
        index += 1

    # each output needs an early and a late arc, or one of its checks would take the other's derate
    for name, count in sorted(sides.items()):
        if count["early"] != count["late"]:
            sys.exit(f"model_derates: pin {name} has {count['early']} early and {count['late']} late delay tables")
    if areas != 1 or not counts["early"] or not counts["late"]:
        sys.exit(f"model_derates: found {areas} cell areas, {counts['early']} early and {counts['late']} late tables")
    header = (f"/* generated by handoff/model_derates.py from {args.model}: clock-to-output, combinational and clock-tree delays "
              f"scaled by the derates of {args.sdc} (early {derates['early']:g}, late {derates['late']:g}), "
              f"area set to the outline of {args.def_file}{''.join(', ' + item for item in replaced)} */")
    with open(args.out, "w") as file:
        file.write(header + "\n" + "\n".join(out))
    print(f"model_derates: {counts['early']} early tables by {derates['early']:g}, {counts['late']} late tables by "
          f"{derates['late']:g}, area {outline:.3f} um2{''.join(', ' + item for item in replaced)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds an ECO's routed DEF to the DEF it started from: share of changed cells, largest move, frozen cells."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        sys.exit(f"compare: FAIL {path} has no units, components or nets")
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"compare: FAIL unread component in {path}: {entry.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            sys.exit(f"compare: FAIL {words[1]} in {path} is not placed")
        status, x, y, orient = place.groups()
        cells[words[1]] = (words[2], int(x) / scale, int(y) / scale, orient, status)
    if len(cells) != int(components.group(1)):
        sys.exit(f"compare: FAIL {path} declares {components.group(1)} components and holds {len(cells)}")

    # cells that drive a clock net belong to the tree
    tree = set()
    for entry in nets.group(1).split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if instance != "PIN" and pin in ("Y", "GCLK"):
                tree.add(instance)
    return cells, tree


def compare(start_path, final_path, share_limit, move_limit):
    start, start_tree = read_def(start_path)
    final, _ = read_def(final_path)
    logic = {name for name, cell in start.items() if not PHYSICAL.match(cell[0])}
    final_logic = {name for name, cell in final.items() if not PHYSICAL.match(cell[0])}
    added = sorted(final_logic - logic)
    removed = sorted(logic - final_logic)
    kept = logic & final_logic
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moves = {}
    for name in kept:
        distance = abs(start[name][1] - final[name][1]) + abs(start[name][2] - final[name][2])
        if distance > 0 or start[name][3] != final[name][3]:
            moves[name] = distance

    faults = []
    placed = sum(1 for name in logic if not start[name][0].startswith("fakeram"))
    share = 100.0 * (len(added) + len(resized)) / placed
    if share > share_limit:
        faults.append(f"added and resized cells are {share:.2f}% of the start's, over {share_limit}%")
    largest = max(moves.items(), key=lambda item: item[1], default=("none", 0.0))
    if largest[1] > move_limit:
        over = sum(1 for distance in moves.values() if distance > move_limit)
        faults.append(f"{over} cells moved over {move_limit} um, the largest {largest[0]} by {largest[1]:.3f} um")
    frozen = {"register": 0, "clock tree": 0, "macro": 0}
    for name in sorted(logic):
        master = start[name][0]
        kind = ("macro" if master.startswith("fakeram") else "register" if REGISTER.match(master)
                else "clock tree" if name in start_tree else None)
        if kind is None:
            continue
        frozen[kind] += 1
        if name not in final:
            faults.append(f"{kind} {name} was removed")
        elif final[name][:4] != start[name][:4]:
            faults.append(f"{kind} {name} changed from {' '.join(map(str, start[name][:4]))} "
                          f"to {' '.join(map(str, final[name][:4]))}")
    if frozen["register"] == 0 or frozen["macro"] == 0:
        faults.append("the start has no registers or no macros, so nothing frozen was compared")

    print(f"compare: {start_path} -> {final_path}")
    print(f"compare: {placed} standard cells at the start, without taps and fill, and {len(final_logic) - len(logic)} more at the end")
    print(f"compare: {frozen['register']} registers and clock gates, {frozen['clock tree']} other clock-tree cells "
          f"and {frozen['macro']} macros held to master and place")
    print(f"{'figure':<28} {'value':>10}")
    for figure, value in (("cells_added", len(added)), ("cells_removed", len(removed)),
                          ("cells_resized", len(resized)), ("cells_moved", len(moves)),
                          ("changed_share_pct", f"{share:.3f}"), ("largest_move_um", f"{largest[1]:.3f}")):
        print(f"{figure:<28} {value:>10}")
    print(f"check changed_share_pct  {share:7.3f} <= {share_limit:5.2f}  {'FAIL' if share > share_limit else 'PASS'}")
    print(f"check largest_move_um    {largest[1]:7.3f} <= {move_limit:5.2f}  {'FAIL' if largest[1] > move_limit else 'PASS'}")
    for fault in faults[:40]:
        print(f"compare: FAIL {fault}")
    if len(faults) > 40:
        print(f"compare: FAIL {len(faults) - 40} more faults")
    print(f"ECO COMPARE {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def spoil(source, output, kind):
    cells, tree = read_def(source)
    text = open(source).read()
    names = sorted(cells)
    if kind == "register":
        chosen = [next(name for name in names if REGISTER.match(cells[name][0]))]
    elif kind == "macro":
        chosen = [next(name for name in names if cells[name][0].startswith("fakeram"))]
    elif kind == "tree":
        chosen = [sorted(tree)[0]]
    elif kind == "move":
        chosen = [next(name for name in names if cells[name][0].startswith("INV") and cells[name][4] == "PLACED")]
    else:
        chosen = None

    if chosen is not None:
        # one cell shifted by a little over 2 um, or a frozen one by one site
        step = 2160 if kind == "move" else 54
        name = chosen[0]
        pattern = re.compile(r"^(\s*- %s \S+[^;]*?\( )(-?\d+)( -?\d+ \))" % re.escape(name), re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + step}{m.group(3)}", text, count=1)
    elif kind == "resize":
        # every buffer and inverter outside the tree one size up: far more than the share allows
        count = 0

        def larger(match):
            nonlocal count
            if match.group(2) in tree:
                return match.group(0)
            count += 1
            return f"{match.group(1)}x{int(match.group(3)) + 1}{match.group(4)}"
        text = re.sub(r"^(\s*- (\S+) (?:BUF|INV))x(\d+)(_ASAP7_75t_\S+ )", larger, text, flags=re.M)
        name = "buffers and inverters"
    else:
        sys.exit(f"spoil: unknown kind {kind}")
    if count == 0:
        sys.exit(f"spoil: nothing to change for {kind}")
    open(output, "w").write(text)
    print(f"spoil: {kind}: {name} ({count} changed) in {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--start", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--share-limit", type=float, default=3.0)
    check.add_argument("--move-limit", type=float, default=2.0)
    damage = commands.add_parser("spoil")
    damage.add_argument("--def", dest="source", required=True)
    damage.add_argument("--out", required=True)
    damage.add_argument("--kind", required=True, choices=["register", "macro", "tree", "move", "resize"])
    args = parser.parse_args()
    if args.command == "check":
        return compare(args.start, args.final, args.share_limit, args.move_limit)
    return spoil(args.source, args.out, args.kind)


if __name__ == "__main__":
    sys.exit(main())

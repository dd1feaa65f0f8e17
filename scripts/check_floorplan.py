#!/usr/bin/env python3
"""Holds a placed or routed DEF and the layout settings to the floorplan and scan targets of the engine.

Exit status 0 when every check passes, 1 when any fails. --self-test spoils copies of the
inputs one way at a time and passes only if each spoiled copy fails.
"""
import argparse
import copy
import glob
import os
import re
import sys

STARTING_UTILIZATION = 47.0
STARTING_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 70.0
ASPECT = (1.4, 1.6)
MACRO_HALO = 2.0
CHANNEL_MIN = 18.0
CHANNEL_ROW_MIN = 14.0
TAP_REACH = 30.0
SCAN_CHAINS = 16
UNSTITCHED = re.compile(r"^u_rst_sync\.sync_stage")
TOP_SIGNAL_LAYER = 7
CLOCK_PORT = "clk"
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP")

# south pins of release 1.0 by group, west to east
SOUTH_LAYER = "M5"
SOUTH_PITCH = 0.48
SOUTH_TOLERANCE = 0.02
SOUTH_PINS = (
    (0.73, 6.01, [f"scan_in[{bit}]" for bit in (0, 10, 11, 12, 13, 14, 15, 1, 2, 3, 4, 5)]),
    (84.25, 84.25, ["scan_en"]),
    (106.81, 114.01, [f"scan_out[{bit}]" for bit in (3, 0, 15, 11, 5, 10, 4, 12, 7, 14, 1, 2, 9, 13, 6, 8)]),
    (118.81, 118.81, ["scan_mode"]),
    (123.90, 123.90, ["clk"]),
    (125.87, 125.87, ["rst_n"]),
    (245.53, 246.97, [f"scan_in[{bit}]" for bit in (6, 7, 8, 9)]),
)


def read_lef_sizes(platform):
    sizes, classes = {}, {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_die(path):
    """The die of a DEF, in um."""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                return [float(v) / units for v in match.groups()]
    sys.exit(f"{path}: no DIEAREA")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "cells": {}, "pins": {}, "nets": {}, "blockages": []}
    for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(v) for v in m.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for m in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = m.groups()
        design["cells"][name] = {"master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S).group(0)
    for entry in section.split(";"):
        m = re.search(r"- (\S+) \+ NET", entry)
        if not m or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry).group(1)
        x, y = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups()
        design["pins"][m.group(1)] = {"layer": layer, "x": float(x) / units, "y": float(y) / units}
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        # soft blockages only keep global placement out, so legal cells may stand in them
        for m in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(0)):
            if "SOFT" not in m.group(1) and "PARTIAL" not in m.group(1):
                design["blockages"].append([float(v) / units for v in m.groups()[1:]])
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
    for entry in section.split(";"):
        m = re.search(r"- (\S+)", entry)
        if m:
            # the wiring of a routed net follows its connections, and its points look like them
            connections = re.split(r"\s\+ (?!SYNTHESIZED)", entry, maxsplit=1)[0]
            design["nets"][m.group(1)] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
    return design


def read_settings(path):
    text = open(path).read()
    found = {}
    for key in ("signal_layers", "clock_layers", "macro_halo", "channel_width", "die_width", "die_height"):
        m = re.search(rf"^set {key} (\S+)", text, re.M)
        found[key] = m.group(1) if m else None
    return found


def netlist_area(path, sizes, classes):
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M):
        width, height = sizes[master]
        area += width * height
    return area


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def expect(self, condition, label, detail):
        self.lines.append(f"{'PASS' if condition else 'FAIL'}  {label}: {detail}")
        if not condition:
            self.failures.append(label)


def clock_tree(design):
    """The clock tree as the DEF connects it, and the root net that each clock pin reaches up through buffers."""
    cells = design["cells"]
    nets = design["nets"]
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    buffered = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y" and re.match(r"(BUF|HB)", cells.get(inst, {}).get("master", "")):
                buffered[net] = inst
    gates = {net for net, pins in nets.items()
             if any(p == "GCLK" and cells.get(i, {}).get("master", "").startswith("ICG") for i, p in pins)}
    port = next((net for net, pins in nets.items() if ("PIN", CLOCK_PORT) in pins), None)

    # tree buffers, down from the port and the gates
    tree, queue = set(), [port, *gates]
    while queue:
        for inst, pin in nets.get(queue.pop(), []):
            output = pin_net.get((inst, "Y"))
            if pin == "A" and inst not in tree and buffered.get(output) == inst:
                tree.add(inst)
                queue.append(output)

    # a leaf drives flops, latches, gates or macros, and a branch drives buffers of the tree
    leaves, branches, unloaded = [], [], []
    for inst in tree:
        sinks = [i for i, p in nets.get(pin_net.get((inst, "Y")), []) if (i, p) != (inst, "Y")]
        if not sinks:
            unloaded.append(inst)
        elif any(i in tree for i in sinks):
            branches.append(inst)
        else:
            leaves.append(inst)

    roots = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("CLK", "clk") and inst in cells:
                top = net
                for _ in range(len(buffered) + 1):
                    if top not in buffered:
                        break
                    top = pin_net.get((buffered[top], "A"))
                roots[inst] = top
    return {"roots": roots, "tree": tree, "leaves": sorted(leaves), "branches": sorted(branches),
            "unloaded": sorted(unloaded), "gates": gates, "port": port}


def box(cell, sizes):
    width, height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height


def check(design, settings, synth_area, sizes, classes, routed=False, kept_die=None):
    out = Checker()
    eps = 0.01
    cells = design["cells"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    macros = {n: c for n, c in cells.items() if classes.get(c["master"], "").startswith("BLOCK")}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())

    # utilization and outline
    aspect = core_width / core_height
    out.expect(ASPECT[0] <= aspect <= ASPECT[1], "outline", f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.2f} : 1")
    starting = 100 * (synth_area + macro_area) / core_area
    figures = f"{starting:.1f}% of the core (synthesized cells {synth_area:.0f} um2, macros {macro_area:.0f} um2)"
    if kept_die is None:
        out.expect(abs(starting - STARTING_UTILIZATION) <= STARTING_TOLERANCE, "starting utilization", figures)
    else:
        # a level that keeps another level's outline records its starting utilization in that outline
        out.expect(all(abs(a - b) < 1e-3 for a, b in zip(design["die"], kept_die)), "starting utilization",
                   f"{figures}, in the kept outline {kept_die[2]:.3f} x {kept_die[3]:.3f} um, which "
                   f"{STARTING_UTILIZATION:.0f}% set")
    # fill and taps are physical cells alone, so they stay out of the utilization
    counted, physical = 0.0, {kind: [0, 0.0] for kind in PHYSICAL_ONLY}
    for name, cell in cells.items():
        if name in macros:
            continue
        area = sizes[cell["master"]][0] * sizes[cell["master"]][1]
        kind = classes.get(cell["master"])
        if kind in physical:
            physical[kind][0] += 1
            physical[kind][1] += area
        else:
            counted += area
    placed = 100 * (counted + macro_area) / core_area
    fills, taps = physical["CORE SPACER"], physical["CORE WELLTAP"]
    out.expect(placed <= PLACED_UTILIZATION_MAX, "placed utilization",
               f"{placed:.1f}% with buffers and scan, without {fills[0]} fill cells ({100 * fills[1] / core_area:.1f}%) "
               f"and {taps[0]} taps ({100 * taps[1] / core_area:.1f}%)")

    # macro rows and orientation
    placed_macros = {}
    for name, cell in macros.items():
        m = re.match(r"(u_buf_[ab])\.u_sram_([0-7])\.u_macro$", name)
        out.expect(bool(m), "macro names", name)
        if m:
            placed_macros[(m.group(1), int(m.group(2)))] = box(cell, sizes) + (cell["orient"],)
    out.expect(len(placed_macros) == 16, "macro count", f"{len(placed_macros)} of 16")
    for buffer, edge in (("u_buf_a", "north"), ("u_buf_b", "south")):
        for index in range(8):
            if (buffer, index) not in placed_macros:
                continue
            x0, y0, x1, y1, orient = placed_macros[(buffer, index)]
            flush = abs(y1 - core[3]) < 0.1 if edge == "north" else abs(y0 - core[1]) < 0.1
            wanted = "FN" if index < 4 else "N"
            out.expect(flush and orient == wanted, "macro place",
                       f"{buffer}.u_sram_{index} {orient} at ({x0:.2f}, {y0:.2f}), {edge} edge, wants {wanted}")
        for pair in range(4):
            if (buffer, pair) not in placed_macros or (buffer, pair + 4) not in placed_macros:
                continue
            channel = placed_macros[(buffer, pair + 4)][0] - placed_macros[(buffer, pair)][2]
            out.expect(channel >= CHANNEL_MIN - eps, "pair channel", f"{buffer} pair {pair}: {channel:.2f} um")
            if pair < 3 and (buffer, pair + 1) in placed_macros:
                gap = placed_macros[(buffer, pair + 1)][0] - placed_macros[(buffer, pair + 4)][2]
                covered = gap < eps or any(b[0] <= placed_macros[(buffer, pair + 4)][2] + eps and
                                           b[2] >= placed_macros[(buffer, pair + 1)][0] - eps for b in design["blockages"])
                out.expect(gap > -eps and covered, "pair backs", f"{buffer} pairs {pair} and {pair + 1}: gap {gap:.3f} um")

    # keep-outs: no cell in a halo or a placement blockage
    halos = [(b[0] - MACRO_HALO, b[1] - MACRO_HALO, b[2] + MACRO_HALO, b[3] + MACRO_HALO) for b in placed_macros.values()]
    keepouts = halos + [tuple(b) for b in design["blockages"]]
    intruders = []
    for name, cell in cells.items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box(cell, sizes)
        for k in keepouts:
            if x0 < k[2] - eps and x1 > k[0] + eps and y0 < k[3] - eps and y1 > k[1] + eps:
                intruders.append(name)
                break
    out.expect(not intruders, "keep-outs", f"{len(intruders)} cells in halos or blockages {intruders[:3]}")

    # taps: every row piece within reach of a tap, and channel rows wide enough
    taps = {}
    for cell in cells.values():
        if classes.get(cell["master"]) == "CORE WELLTAP":
            taps.setdefault(round(cell["y"], 3), []).append(cell["x"] + sizes[cell["master"]][0] / 2)
    worst, short = 0.0, []
    for x0, y, x1 in rows:
        here = sorted(t for t in taps.get(round(y, 3), []) if x0 - eps <= t <= x1 + eps)
        if not here:
            worst = float("inf")
            continue
        gaps = [here[0] - x0, x1 - here[-1]] + [(b - a) / 2 for a, b in zip(here, here[1:])]
        worst = max(worst, max(gaps))
        inside = any(m[1] - MACRO_HALO - eps <= y <= m[3] + MACRO_HALO + eps for m in placed_macros.values())
        if inside and x1 - x0 < CHANNEL_ROW_MIN - eps and x0 > core[0] + eps and x1 < core[2] - eps:
            short.append((round(x0, 2), round(y, 2)))
    out.expect(worst <= TAP_REACH, "taps", f"farthest site from a tap {worst:.1f} um, limit {TAP_REACH} um")
    out.expect(not short, "channel rows", f"{len(short)} row pieces under {CHANNEL_ROW_MIN} um beside macros {short[:3]}")

    # pins by side
    die = design["die"]
    sides = {"west": lambda p: abs(p["x"] - die[0]) < 0.1, "east": lambda p: abs(p["x"] - die[2]) < 0.1,
             "south": lambda p: abs(p["y"] - die[1]) < 0.1}
    wrong = []
    for name, pin in design["pins"].items():
        side = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "south"
        if not sides[side](pin):
            wrong.append(f"{name} off the {side} edge")
        if int(pin["layer"].lstrip("M")) > TOP_SIGNAL_LAYER:
            wrong.append(f"{name} on {pin['layer']}")
    out.expect(not wrong, "pin sides", f"{len(design['pins'])} pins, {len(wrong)} misplaced {wrong[:3]}")

    # south pins where release 1.0 has them
    listed = {name for _, _, names in SOUTH_PINS for name in names}
    south = {n for n, p in design["pins"].items() if sides["south"](p)}
    out.expect(south == listed, "south pin set",
               f"{len(south)} pins on the south edge, unlisted {sorted(south - listed)[:3]}, away {sorted(listed - south)[:3]}")
    for first, last, names in SOUTH_PINS:
        group = f"{len(names)} pins from {names[0]} to {names[-1]}" if len(names) > 1 else names[0]
        where = f"x {first:.2f} to {last:.2f}" if len(names) > 1 else f"x {first:.2f}"
        span = first + (len(names) - 1) * SOUTH_PITCH
        moved = [name for index, name in enumerate(names)
                 if name not in design["pins"] or design["pins"][name]["layer"] != SOUTH_LAYER
                 or not sides["south"](design["pins"][name])
                 or abs(design["pins"][name]["x"] - (first + index * SOUTH_PITCH)) > SOUTH_TOLERANCE]
        out.expect(abs(span - last) <= SOUTH_TOLERANCE and not moved, "south pin places",
                   f"{group} on {SOUTH_LAYER} at {where}, moved {moved[:3]}")

    # routing layers
    layers = [settings["signal_layers"], settings["clock_layers"]]
    ok = all(s and re.fullmatch(r"M(\d)-M(\d)", s) and 1 <= int(s[1]) and int(s.split("-")[1][1:]) <= TOP_SIGNAL_LAYER
             for s in layers)
    out.expect(ok, "routing layers", f"signals {layers[0]}, clocks {layers[1]}, within M1 to M7")

    # clock tree: every clock pin reaches the clock port or a clock gate through buffers alone
    clocks = clock_tree(design)
    roots = clocks["roots"]
    stray = sorted(n for n, r in roots.items() if r != clocks["port"] and r not in clocks["gates"])
    tree_read = bool(clocks["tree"]) or not routed
    out.expect(not stray and tree_read, "clock tree",
               f"{len(clocks['tree'])} buffers ({len(clocks['leaves'])} leaves, {len(clocks['branches'])} branches, "
               f"{len(clocks['unloaded'])} unloaded {clocks['unloaded'][:3]}), {len(roots)} clock pins under "
               f"{len(set(roots.values()))} roots, {len(stray)} off the port and gates {stray[:3]}")

    # scan chains
    sinks = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            sinks.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}
    flops = {n for n, c in cells.items() if c["master"].startswith("SDFH")}
    plain = {n for n, c in cells.items() if c["master"].startswith("DFFHQN")}
    out.expect(all(UNSTITCHED.match(n) for n in plain), "scan flops",
               f"{len(flops)} scan flops; plain flops {sorted(plain)[:4]}")
    seen, lengths, lockup_faults = set(), [], []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in\\[{chain}\\]") or port_net.get(f"scan_in[{chain}]")
        order, previous, ended = [], None, False
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            step = follow(net, sinks, drivers, cells)
            if step is None:
                break
            kind, inst, net = step
            if kind == "port":
                ended = inst == f"scan_out\\[{chain}\\]" or inst == f"scan_out[{chain}]"
                break
            if kind == "latch":
                if previous is None or roots.get(inst) != roots.get(previous):
                    lockup_faults.append(inst)
                previous = ("latch", previous)
                continue
            if isinstance(previous, tuple):
                if roots.get(inst) == roots.get(previous[1]):
                    lockup_faults.append(f"needless latch before {inst}")
            elif previous and roots.get(inst) != roots.get(previous):
                lockup_faults.append(f"no latch before {inst}")
            order.append(inst)
            previous = inst
        out.expect(ended, "chain ends", f"chain {chain}: {len(order)} flops, reaches scan_out[{chain}]: {ended}")
        lengths.append(len(order))
        seen.update(order)
    out.expect(seen == flops, "chain cover", f"{len(seen)} of {len(flops)} scan flops on chains")
    out.expect(lengths and max(lengths) - min(lengths) <= 1, "chain balance", f"lengths {min(lengths)} to {max(lengths)}")
    out.expect(not lockup_faults, "lockup latches", f"{len(lockup_faults)} faults {lockup_faults[:3]}")
    return out


def follow(net, sinks, drivers, cells):
    """The next scan element on a net: through buffers and inverters, to an SI pin, a lockup latch or a port."""
    queue, visited = [net], set()
    found = []
    while queue:
        current = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in sinks.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None))
                continue
            master = cells.get(inst, {}).get("master", "")
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, drivers.get((inst, "QN"))))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst, drivers.get((inst, "Q"))))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                queue.append(drivers.get((inst, "Y")))
    return found[0] if len(found) == 1 else None


def adjacent_flops(design, roots):
    """Pairs of scan flops under one clock root, the first driving the second's scan input directly."""
    cells = design["cells"]
    for pins in design["nets"].values():
        first = next((i for i, p in pins if p == "QN" and cells.get(i, {}).get("master", "").startswith("SDFH")), None)
        for inst, pin in pins:
            if first and pin == "SI" and roots.get(inst) == roots.get(first):
                yield first, inst


def move_pin(design, inst, pin, net):
    for pins in design["nets"].values():
        if (inst, pin) in pins:
            pins.remove((inst, pin))
    design["nets"][net].append((inst, pin))


def mutations(design, settings, classes, routed):
    """Spoiled copies of the inputs, each of which has to fail."""
    def macro_turned(d, s):
        d["cells"]["u_buf_a.u_sram_0.u_macro"]["orient"] = "N"

    def pin_moved(d, s):
        name = next(n for n in d["pins"] if n.startswith("s_axis_tdata"))
        d["pins"][name]["x"] = d["die"][2]

    def taps_removed(d, s):
        row = sorted(d["rows"], key=lambda r: r[2] - r[0])[-1]
        for name in [n for n, c in d["cells"].items() if c["master"].startswith("TAPCELL") and abs(c["y"] - row[1]) < 0.01]:
            del d["cells"][name]

    def cell_in_halo(d, s):
        macro = d["cells"]["u_buf_b.u_sram_3.u_macro"]
        name = next(n for n, c in d["cells"].items() if c["master"].startswith("BUF"))
        d["cells"][name].update(x=macro["x"] - 1.0, y=macro["y"] + 5.0)

    def chain_broken(d, s):
        for net, pins in d["nets"].items():
            if any(p == "SI" and d["cells"].get(i, {}).get("master", "").startswith("SDFH") for i, p in pins):
                d["nets"][net] = [(i, p) for i, p in pins if p != "SI"]
                return

    def layer_raised(d, s):
        s["signal_layers"] = "M2-M8"

    def scan_in_to_channel(d, s):
        d["pins"]["scan_in[0]"]["x"] = 97.95

    def scan_ins_swapped(d, s):
        first, second = d["pins"]["scan_in[0]"], d["pins"]["scan_in[1]"]
        first["x"], second["x"] = second["x"], first["x"]

    def south_pin_on_m4(d, s):
        d["pins"]["scan_en"]["layer"] = "M4"

    def south_pin_added(d, s):
        d["pins"]["test_mode"] = dict(d["pins"]["scan_en"], x=90.0)

    def logic_doubled(d, s):
        for name, cell in list(d["cells"].items()):
            kind = classes.get(cell["master"], "")
            if kind == "CORE" and not re.match(r"(SDF|DFF|DLL|ICG)", cell["master"]):
                d["cells"][name + "_copy"] = dict(cell)

    def flop_to_other_gate(d, s):
        roots = clock_tree(d)["roots"]
        _, flop = next(adjacent_flops(d, roots), (None, None))
        other = next((net for net, pins in d["nets"].items()
                      if any(p == "CLK" and roots.get(i) not in (None, roots.get(flop)) for i, p in pins)), None)
        if flop is None or other is None:
            return False
        move_pin(d, flop, "CLK", other)

    # A leaf buffer whose flop follows, on its chain, a flop of another leaf under the same root. Moved
    # under another gate, it leaves that pair without the lockup latch it now needs.
    def leaf_to_other_gate(d, s):
        clocks = clock_tree(d)
        roots, leaves = clocks["roots"], set(clocks["leaves"])
        pin_net = {pin: net for net, pins in d["nets"].items() for pin in pins}
        driver = {net: inst for net, pins in d["nets"].items() for inst, pin in pins if pin == "Y" and inst in leaves}
        for first, second in adjacent_flops(d, roots):
            leaf = driver.get(pin_net[(second, "CLK")])
            if leaf and leaf != driver.get(pin_net[(first, "CLK")]):
                break
        else:
            return False
        other = next((g for g in sorted(clocks["gates"]) if g != roots[second]), None)
        if other is None:
            return False
        move_pin(d, leaf, "A", other)

    spoils = (macro_turned, pin_moved, taps_removed, cell_in_halo, chain_broken, layer_raised,
              scan_in_to_channel, scan_ins_swapped, south_pin_on_m4, south_pin_added,
              logic_doubled, flop_to_other_gate) + ((leaf_to_other_gate,) if routed else ())
    for spoil in spoils:
        d, s = copy.deepcopy(design), dict(settings)
        built = spoil(d, s) is not False
        yield spoil.__name__, built, d, s


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold a clock tree")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--kept-outline", metavar="DEF",
                        help="a level whose outline this one keeps: the die must equal it, and the starting "
                             "utilization is recorded rather than held to the outline's aim")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes, classes = read_lef_sizes(platform)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    synth_area = netlist_area(args.netlist, sizes, classes)
    kept_die = read_die(args.kept_outline) if args.kept_outline else None

    if args.self_test:
        missed, tried = [], 0
        known = set(check(design, settings, synth_area, sizes, classes, args.routed, kept_die).failures)
        if not args.routed:
            print("skipped leaf_to_other_gate: a placed DEF has no clock tree")
        for name, built, spoiled, spoiled_settings in mutations(design, settings, classes, args.routed):
            tried += 1
            if built:
                new = sorted(set(check(spoiled, spoiled_settings, synth_area, sizes, classes,
                                       args.routed, kept_die).failures) - known)
                print(f"{'caught' if new else 'MISSED'}  {name}: {', '.join(new) or 'no new failure'}")
            else:
                new = []
                print(f"MISSED  {name}: the spoiled copy could not be built")
            if not new:
                missed.append(name)
        print(f"{tried - len(missed)} passed, {len(missed)} failed")
        return 1 if missed else 0

    result = check(design, settings, synth_area, sizes, classes, args.routed, kept_die)
    for line in result.lines:
        if line.startswith("FAIL") or not line.split(":")[0].endswith(("macro place", "pair channel", "pair backs", "macro names")):
            print(line)
    print(f"{len(result.lines) - len(result.failures)} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = "fakeram_256x64"
STAGES = 6
INPUT_PINS = ("ce_in", "we_in", "addr_in", "wd_in")


def fail(message):
    print(f"macro activity: FAIL {message}")
    sys.exit(1)


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.!\-+\[\]]+|[(){}:;,]', text):
        yield match.group(0)


# groups as (kind, name, attributes, children)
def liberty_groups(tokens):
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced braces in the Liberty file")
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            # a group has a body; a complex attribute ends at its bracket, with or without a semicolon
            if position < len(tokens) and tokens[position] == "{":
                group = (token, args[0] if args else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2][token] = args
        else:
            fail(f"unparsed Liberty text at '{token} {following}'")
    if len(stack) != 1:
        fail("unbalanced braces in the Liberty file")
    return root


def find_groups(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from find_groups(child, kind)


def table_energy(group, path):
    values = group[2].get("values")
    if not values:
        fail(f"{path} has no values")
    numbers = {float(v) for item in values for v in item.split(",")}
    # the tables are flat in slew; a slew-dependent table would need the pins' slews
    if len(numbers) != 1:
        fail(f"{path} depends on the input slew ({sorted(numbers)})")
    return numbers.pop()


def read_liberty(path):
    with open(path) as file:
        root = liberty_groups(list(liberty_tokens(file.read())))
    cells = [g for g in find_groups(root, "cell") if g[1] == MACRO]
    if len(cells) != 1:
        fail(f"{path} has no cell {MACRO}")
    cell = cells[0]
    library = root[3][0][2]
    if library.get("voltage_unit") != "1V" or library.get("capacitive_load_unit") != ["1", "pf"]:
        fail(f"{path} is not in V and pF, so its energies are not in pJ")
    if library.get("leakage_power_unit") != "1uW":
        fail(f"{path} gives leakage in {library.get('leakage_power_unit')}, not uW")
    memories = list(find_groups(cell, "memory"))
    if len(memories) != 1 or "address_width" not in memories[0][2]:
        fail(f"{path} has no memory group with an address width")

    energies = {}
    for kind in ("pin", "bus"):
        for pin in find_groups(cell, kind):
            entries = []
            for power in pin[3]:
                if power[0] != "internal_power":
                    continue
                when = power[2].get("when", "")
                rise = [g for g in power[3] if g[0] == "rise_power"]
                fall = [g for g in power[3] if g[0] == "fall_power"]
                if len(rise) != 1 or len(fall) != 1:
                    fail(f"{pin[1]} has an internal power group without one rise and one fall table")
                entries.append((when, table_energy(rise[0], f"{pin[1]} rise_power"),
                                table_energy(fall[0], f"{pin[1]} fall_power")))
            energies[pin[1]] = entries
    for pin in ("clk",) + INPUT_PINS:
        if pin not in energies:
            fail(f"{path} has no pin {pin}")
    return {
        "energies": energies,
        "leakage_uw": float(cell[2]["cell_leakage_power"]),
        "words": 2 ** int(memories[0][2]["address_width"]),
    }


# energy of one bit's rise and fall, which must not depend on the condition
def pin_energy(entries, pin):
    if not entries:
        return 0.0, 0.0, "none"
    rises = {e[1] for e in entries}
    falls = {e[2] for e in entries}
    if len(rises) != 1 or len(falls) != 1:
        fail(f"the energy of {pin} depends on its condition, which this count does not follow")
    conditions = ", ".join(e[0] or "always" for e in entries)
    return rises.pop(), falls.pop(), conditions


# netlist

def read_netlist(path):
    with open(path) as file:
        text = file.read()
    macros = {}
    pattern = re.compile(r"^\s*" + MACRO + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(1).lstrip("\\")
        pins = {}
        for pin, body in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2)):
            body = body.strip()
            if body.startswith("{"):
                bits = [b.strip() for b in body.strip("{}").split(",")]
            else:
                bits = [body]
            # concatenations list the most significant bit first
            pins[pin] = [b.lstrip("\\").strip() for b in reversed(bits)]
        macros[name] = pins
    if not macros:
        fail(f"{path} has no instance of {MACRO}")
    return macros


# dump

def bit_names(reference, size):
    match = re.fullmatch(r"(.+?)\s*\[(\d+):(\d+)\]", reference)
    if size == 1:
        return [reference.replace(" ", "")]
    if not match:
        return None
    base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if msb >= lsb else 1
    return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]


# code and bit index of each net in the scope, and the time step in ns
def read_header(file, scope):
    names = {}
    path = []
    timescale = ""
    in_timescale = False
    for line in file:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += " " + " ".join(w for w in words if w not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            size, code = int(words[2]), words[3]
            reference = " ".join(words[4:words.index("$end")])
            bits = bit_names(reference, size)
            if bits is None:
                continue
            for index, bit in enumerate(bits):
                names[bit.lstrip("\\")] = (code, size - 1 - index if size > 1 else None)
        elif words[0] == "$enddefinitions":
            break
    match = re.fullmatch(r"\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*", timescale)
    if not match:
        fail(f"no time scale in the dump's header ('{timescale.strip()}')")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return names, int(match.group(1)) * unit


class Macro:
    def __init__(self, name):
        self.name = name
        self.values = {}
        self.counts = dict.fromkeys(("rise", "fall", "enabled", "read", "write", "idle", "unknown"), 0)
        self.toggles = {pin: 0 for pin in INPUT_PINS}
        self.write_data_idle = 0

    def value(self, signal):
        return self.values.get(signal, "x")


def count(args):
    macros = read_netlist(args.netlist)
    with open(args.log) as file:
        figures = dict(re.findall(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", file.read(), re.M))
    for name in ("busy_start_ns", "busy_end_ns", "block_cycles"):
        if name not in figures:
            fail(f"{args.log} has no FIGURE {name}")
    begin_ns, end_ns = float(figures["busy_start_ns"]), float(figures["busy_end_ns"])
    block_ns = float(figures["block_cycles"]) * args.period
    blocks = round((end_ns - begin_ns) / block_ns)
    if blocks < 1 or abs((end_ns - begin_ns) / block_ns - blocks) > 0.05:
        fail(f"the busy window of {end_ns - begin_ns:.0f} ns is not a whole number of {block_ns:.1f} ns blocks")

    with open(args.vcd) as file:
        names, step_ns = read_header(file, args.scope)
        if not names:
            fail(f"the dump has no nets in scope {args.scope}")

        # each dumped code, with the macro pins it feeds
        watch = {}
        state = {}
        for name, pins in sorted(macros.items()):
            macro = Macro(name)
            for pin in ("clk",) + INPUT_PINS:
                if pin not in pins:
                    fail(f"{name} has no connection to {pin}")
                for bit, net in enumerate(pins[pin]):
                    if net not in names:
                        fail(f"net {net} of {name}/{pin}[{bit}] is not in the dump")
                    code, index = names[net]
                    watch.setdefault(code, []).append((macro, pin, bit, index))
            state[name] = macro
        if any(len(macros[m]["clk"]) != 1 for m in macros):
            fail("a macro clock pin with more than one bit")

        in_window = False
        changes = []

        def apply(changes):
            edges = []
            for code, value in changes:
                for macro, pin, bit, index in watch[code]:
                    if index is None:
                        new = value
                    elif index < len(value):
                        new = value[-1 - index]
                    else:
                        new = "0" if value[0] == "1" else value[0]
                    old = macro.values.get((pin, bit), "x")
                    if new == old:
                        continue
                    macro.values[(pin, bit)] = new
                    if not in_window:
                        continue
                    if pin == "clk":
                        if old == "0" and new == "1":
                            edges.append(macro)
                        elif old == "1" and new == "0":
                            macro.counts["fall"] += 1
                    elif old in "01" and new in "01":
                        macro.toggles[pin] += 1
                        if pin == "wd_in" and macro.value(("we_in", 0)) != "1":
                            macro.write_data_idle += 1
            return edges

        def clock(macro, before):
            macro.counts["rise"] += 1
            enable, write = before.get(("ce_in", 0), "x"), before.get(("we_in", 0), "x")
            if enable == "1" and write in "01":
                macro.counts["enabled"] += 1
                macro.counts["write" if write == "1" else "read"] += 1
            elif enable == "0":
                macro.counts["idle"] += 1
            else:
                macro.counts["unknown"] += 1

        def settle(changes):
            # a clock edge samples the pins as they stood before this time step
            touched = {m for code, _ in changes for m, _, _, _ in watch[code]}
            before = {m: dict(m.values) for m in touched}
            for macro in apply(changes):
                clock(macro, before[macro])

        for line in file:
            if not line or line[0] in "$\n":
                continue
            first = line[0]
            if first == "#":
                if changes:
                    settle(changes)
                    changes = []
                time_ns = int(line[1:]) * step_ns
                if time_ns >= end_ns:
                    break
                in_window = time_ns >= begin_ns
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watch:
                    changes.append((code, first.lower()))
            elif first in "bB":
                value, code = line[1:].split()
                if code in watch:
                    changes.append((code, value.lower()))
        if changes:
            settle(changes)
    return state, begin_ns, end_ns, blocks


def report(args, liberty, state, begin_ns, end_ns, blocks):
    energies = liberty["energies"]
    clock_rise, clock_fall, clock_when = pin_energy(energies["clk"], "clk")
    pins = {pin: pin_energy(energies[pin], pin) for pin in INPUT_PINS}
    window_ns = end_ns - begin_ns
    words = liberty["words"]
    macros = sorted(state.values(), key=lambda m: m.name)
    lines = [f"macro activity: busy window {begin_ns:.0f} to {end_ns:.0f} ns ({window_ns:.0f} ns, {blocks} blocks) "
             f"of {args.vcd}"]
    lines.append(f"liberty: clk {clock_rise} pJ a rise, {clock_fall} pJ a fall ({clock_when}); "
                 + "; ".join(f"{pin} {e[0]} / {e[1]} pJ a bit ({e[2]})" for pin, e in pins.items())
                 + f"; leakage {liberty['leakage_uw']} uW; {words} words")
    if not energies.get("rd_out"):
        lines.append("liberty: rd_out has no internal power, so a read costs what its clock edge and pins cost")

    header = (f"{'macro':<28} {'edges':>7} {'enabled':>7} {'reads':>7} {'writes':>7} {'idle':>7} "
              f"{'ce':>6} {'we':>6} {'addr':>7} {'wd':>8} {'wd_idle':>8} {'clk_mw':>7} {'ce_we_mw':>8} "
              f"{'bus_mw':>7} {'leak_mw':>7} {'all_mw':>7} {'idle_mw':>7}")
    lines.append(header)
    totals = {}
    unknown = 0
    for macro in macros:
        clock_mw = (macro.counts["rise"] * clock_rise + macro.counts["fall"] * clock_fall) / window_ns
        pin_mw = {pin: macro.toggles[pin] * (pins[pin][0] + pins[pin][1]) / 2 / window_ns for pin in INPUT_PINS}
        control_mw = pin_mw["ce_in"] + pin_mw["we_in"]
        bus_mw = pin_mw["addr_in"] + pin_mw["wd_in"]
        leakage_mw = liberty["leakage_uw"] / 1e3
        idle_mw = macro.counts["idle"] * (clock_rise + clock_fall) / window_ns
        row = [macro.counts["rise"], macro.counts["enabled"], macro.counts["read"], macro.counts["write"],
               macro.counts["idle"], macro.toggles["ce_in"], macro.toggles["we_in"], macro.toggles["addr_in"],
               macro.toggles["wd_in"], macro.write_data_idle, clock_mw, control_mw, bus_mw, leakage_mw,
               clock_mw + control_mw + bus_mw + leakage_mw, idle_mw]
        unknown += macro.counts["unknown"]
        for group in (macro.name.split(".")[0], "all"):
            totals[group] = [a + b for a, b in zip(totals.get(group, [0] * len(row)), row)]
        lines.append(f"{macro.name:<28} " + format_row(row))
    for group in sorted(totals, key=lambda g: (g == "all", g)):
        lines.append(f"{group:<28} " + format_row(totals[group]))

    # accesses that a block needs: every stage reads and writes each word of a buffer once, the fill
    # writes each word of one buffer and the scorer reads each word of it
    per_buffer = words * len(macros) // 2
    needed = blocks * (STAGES + 1) * per_buffer
    row = totals["all"]
    lines.append(f"needed for {blocks} blocks: {needed} reads and {needed} writes "
                 f"({STAGES} stages and the scorer read {per_buffer} words a block, {STAGES} stages and the fill write them)")
    lines.append(f"counted: {row[2]} reads ({row[2] - needed:+d}), {row[3]} writes ({row[3] - needed:+d}), "
                 f"{row[0]} clock edges, of which {row[4]} with ce_in low ({100.0 * row[4] / max(row[0], 1):.1f}%, "
                 f"{row[15]:.3f} mW of clock energy)")
    lines.append(f"write data: {row[8]} toggles, of which {row[9]} at macros with we_in low "
                 f"({row[9] * (pins['wd_in'][0] + pins['wd_in'][1]) / 2 / window_ns:.3f} mW at the Liberty's energy)")
    failures = []
    if unknown:
        failures.append(f"{unknown} clock edges with ce_in or we_in unknown")
    if row[0] == 0:
        failures.append("no macro clock edge in the busy window")
    for failure in failures:
        lines.append(f"macro activity: FAIL {failure}")
    lines.append(f"MACRO ACTIVITY {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failures


def format_row(row):
    return (f"{row[0]:>7} {row[1]:>7} {row[2]:>7} {row[3]:>7} {row[4]:>7} {row[5]:>6} {row[6]:>6} {row[7]:>7} "
            f"{row[8]:>8} {row[9]:>8} {row[10]:>7.3f} {row[11]:>8.3f} {row[12]:>7.3f} {row[13]:>7.3f} {row[14]:>7.3f} "
            f"{row[15]:>7.3f}")


def main():
    parser = argparse.ArgumentParser(description="clock edges, enables, reads, writes and pin toggles of each "
                                     "SRAM macro over the busy window of the workload run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--scope", default="ffa_engine_tb.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.vcd, args.log, args.liberty):
        try:
            open(path).close()
        except OSError as error:
            fail(f"{path} cannot be read ({error.strerror})")
    liberty = read_liberty(args.liberty)
    state, begin_ns, end_ns, blocks = count(args)
    sys.exit(0 if report(args, liberty, state, begin_ns, end_ns, blocks) else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""C1's patch nets between C0's routed DEF and the scratch design that routes them.

prepare: writes C0's DEF with the branches of wire that led to pins that left a patch net cut away, and a
list for the scratch design: the stubs that those branches leave from V4 up, with their wire on M4, which
stay in place since M5 to M9 and their vias are held; V4 to V8 around the patch but for the cuts there, so
that no route reaches the held layers; the nets to route; and, for each pin that joins an existing net, a
tap on that net's wire nearest to the pin, to which the route leads the pin.
splice: writes C0's DEF with each patch net's C0 wiring less the cut branches, its stubs, and the new
branches from the scratch design, and fails when a net outside the patch or any other section differs,
when a patch net's shapes on the held layers differ from C0's, or when a new branch reaches them."""
import argparse
import re
import sys

import klayout.db as db

HELD = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
HELD_CUTS = ["V4", "V5", "V6", "V7", "V8"]
ENTRY = re.compile(r"^\s*-\s+(\S+)")


def read_lef(path):
    """Default widths of the routing layers, least areas, and the layers and rectangles of each via."""
    widths, vias = {}, {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if width and re.search(r"TYPE ROUTING", body):
            widths[name] = round(float(width.group(1)) * 1000)
    for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT| Default)?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = via_shapes(body, 1000)
    return widths, vias


def via_shapes(body, scale):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:5])
            shapes.append((layer, db.Box(x1, y1, x2, y2)))
    return shapes


def read_cells(paths):
    """Size and pin shapes (layer, rectangle) of each cell, in DEF units."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                pins[pin] = via_shapes(pin_body, 1000)
            cells[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return cells


def read_nets(path):
    """The DEF's text before NETS, the net entries in order, and the text after END NETS."""
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice: FAIL no NETS section in {path}")
    names = []
    entries = {}
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = ENTRY.match(line)
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"splice: FAIL net {current} twice in {path}")
            names.append(current)
            entries[current] = []
        if current is None:
            sys.exit(f"splice: FAIL unparsed line in the NETS section of {path}: {line.strip()}")
        entries[current].append(line)
    return text[:start.start()], names, {name: "".join(lines) for name, lines in entries.items()}, text[end.end():]


def def_vias(head):
    """The DEF's own vias, by their RECT lists."""
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.M | re.S)
    found = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1) if section else "", re.M):
        found[name] = [(layer, db.Box(int(x1), int(y1), int(x2), int(y2))) for layer, x1, y1, x2, y2 in
                       re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    return found


def components(head):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", head, re.M | re.S)
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1), re.M):
        found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return found


def pin_boxes(component, cells, pin):
    master, x, y, orient = component
    width, height, pins = cells[master]
    boxes = []
    for layer, box in pins[pin]:
        if orient == "N":
            boxes.append((layer, box.moved(x, y)))
        elif orient == "FS":
            boxes.append((layer, db.Box(x + box.left, y + height - box.top, x + box.right, y + height - box.bottom)))
        else:
            sys.exit(f"splice: FAIL orientation {orient} of {master} is not handled")
    return boxes


def statements(entry):
    """The routing statements of a net entry, each as its text."""
    parts = re.split(r"(\+ ROUTED|\bNEW\b)", entry)
    return [re.split(r"\s\+\s|;", body)[0].strip() for body in parts[2::2]]


def shapes(body, widths, vias):
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points, result = [], []
    previous = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            previous = (x, y)
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:close])
            result.append((layer, db.Box(previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
            index = close + 1
        elif word in vias:
            for via_layer, box in vias[word]:
                result.append((via_layer, box.moved(previous[0], previous[1])))
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            sys.exit(f"splice: FAIL unknown via or word {word} in: {body}")
    if layer not in widths:
        sys.exit(f"splice: FAIL no width for layer {layer}")
    half = widths[layer] // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
            result.append((layer, db.Box(low - low_ext, y1 - half, high + high_ext, y1 + half)))
        elif x1 == x2:
            (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
            result.append((layer, db.Box(x1 - half, low - low_ext, x1 + half, high + high_ext)))
        else:
            sys.exit(f"splice: FAIL diagonal segment in: {body}")
    return result


def is_via(body):
    return re.search(r"\)\s+\w+\s*$", body) is not None


def is_held(body, widths, vias):
    return any(layer in HELD for layer, _ in shapes(body, widths, vias))


def regions(bodies, widths, vias, layers):
    found = {layer: db.Region() for layer in layers}
    for body in bodies:
        for layer, box in shapes(body, widths, vias):
            if layer in found:
                found[layer].insert(box)
    for region in found.values():
        region.merge()
    return found


def read_patch(path):
    """The patch's lines, and for each net the pins that leave it."""
    lines, leaving, joining = [], {}, {}
    for line in open(path):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"splice: FAIL unparsed patch line: {line.strip()}")
        lines.append(words)
        if words[2] != "-":
            leaving.setdefault(words[2], set()).add((words[0], words[1]))
        joining.setdefault(words[3], []).append((words[0], words[1]))
    nets = {name for words in lines for name in words[2:] if name != "-"}
    return lines, nets, leaving, joining


def connections(entry):
    header = re.split(r"\+ ROUTED", entry)[0]
    return [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header)
            if instance != "PIN"]


def def_name(instance):
    return instance.replace("[", "\\[").replace("]", "\\]")


def patched_header(name, entry, leaving, joining):
    """C0's connections of a net less the pins that leave it, and the pins that join it."""
    pins = [pin for pin in connections(entry) if pin not in leaving] + joining
    words = "".join(f" ( {def_name(instance)} {pin} )" for instance, pin in pins)
    use = re.search(r"\+ USE \w+", entry)
    return f"    - {name}{words}" + (f" {use.group(0)}" if use else "")


def prune(entry, terminals, widths, vias):
    """Splits a net's statements into those that still join its pins and the branches that lead nowhere.
    The wiring is taken as merged metal on each layer, joined by cuts; a piece of metal that holds no pin
    and is joined to at most one other piece goes, until none is left."""
    bodies = statements(entry)
    parts = [shapes(body, widths, vias) for body in bodies]
    metals = {}
    for part in parts:
        for layer, box in part:
            if layer.startswith("M"):
                metals.setdefault(layer, db.Region()).insert(box)
    pieces = []
    for layer, region in sorted(metals.items()):
        for polygon in region.merged().each():
            pieces.append((layer, db.Region(polygon)))

    def piece_of(layer, box):
        for index, (piece_layer, region) in enumerate(pieces):
            if piece_layer == layer and not region.interacting(db.Region(box)).is_empty():
                return index
        return None

    # a via joins the pieces under its pads
    joins = {}
    for number, (body, part) in enumerate(zip(bodies, parts)):
        if is_via(body):
            ends = {piece_of(layer, box) for layer, box in part if layer.startswith("M")}
            ends.discard(None)
            joins[number] = ends
    neighbours = [set() for _ in pieces]
    for ends in joins.values():
        for first in ends:
            neighbours[first] |= ends - {first}
    anchored = [any(pin_layer == layer and not region.interacting(db.Region(pin)).is_empty()
                    for pin_layer, pin in terminals) for layer, region in pieces]
    alive = set(range(len(pieces)))
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if not anchored[index] and len(neighbours[index] & alive) <= 1:
                alive.discard(index)
                changed = True

    kept, pruned = [], []
    for number, (body, part) in enumerate(zip(bodies, parts)):
        if number in joins:
            dead = not joins[number] <= alive
        else:
            dead = all(piece_of(layer, box) not in alive for layer, box in part)
        (pruned if dead else kept).append(body)
    return kept, pruned


def stub_statements(pruned, widths, vias, others_m4):
    """Of a pruned branch, what stays as a stub: its statements from V4 up, and under each cut on V4 a pad on
    M4 of the layer's least area (0.002 um2), on the side of the cut farthest from other nets' metal. C0's
    own wire on M4 there goes: without the cut below it, the rules at its end no longer read as in C0."""
    stub = [body for body in pruned if is_held(body, widths, vias)]
    for body in list(stub):
        via = re.match(r"^M4 \( (-?\d+) (-?\d+) \) VIA45$", body)
        if not via:
            continue
        x, y = int(via.group(1)), int(via.group(2))
        choices = [(-23, PAD_LENGTH - 23), (23 - PAD_LENGTH, 23), (-PAD_LENGTH // 2, PAD_LENGTH // 2)]
        clearance = []
        for left, right in choices:
            pad = db.Box(x + left, y - 12, x + right, y + 12)
            gaps = [400.0]
            for polygon in others_m4.interacting(db.Region(pad.enlarged(400, 400))).each():
                box = polygon.bbox()
                gap_x = max(0, box.left - pad.right, pad.left - box.right)
                gap_y = max(0, box.bottom - pad.top, pad.bottom - box.top)
                gaps.append((gap_x ** 2 + gap_y ** 2) ** 0.5)
            clearance.append((-min(gaps), abs(left + right), (left, right)))
        left, right = min(clearance)[2]
        stub.append(f"M4 ( {x} {y} ) RECT ( {left} -12 {right} 12 )")
    return stub


def split_at_joins(bodies):
    """Wire statements on M1 to M4 split at every point where another statement of the net starts, ends or
    has a via on the same layer, so that each join is at a point that both share, and each piece written
    once. The extraction takes a branch that lands inside another wire, where it shares no point, for an open.""" 
    def layer_index(name):
        return int(name[1:])
    points = {}
    parsed = []
    for body in bodies:
        match = re.match(r"^M(\d) \( (-?\d+) (-?\d+) \)(.*)$", body)
        if not match:
            parsed.append(None)
            continue
        layer, x, y, rest = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4).strip()
        second = re.match(r"^\( (-?\d+|\*) (-?\d+|\*) \)$", rest)
        if second:
            x2 = x if second.group(1) == "*" else int(second.group(1))
            y2 = y if second.group(2) == "*" else int(second.group(2))
            parsed.append((layer, (x, y), (x2, y2)))
            points.setdefault(layer, set()).update({(x, y), (x2, y2)})
        elif re.match(r"^\w+$", rest):
            # a via joins its layer and the one above
            points.setdefault(layer, set()).add((x, y))
            points.setdefault(layer + 1, set()).add((x, y))
            parsed.append(None)
        else:
            points.setdefault(layer, set()).add((x, y))
            parsed.append(None)
    # each piece once: the router draws its own wire again over a piece of the wire that it joins
    result = []
    seen = set()
    for body, item in zip(bodies, parsed):
        if item is None or item[0] > 4:
            if body not in seen:
                result.append(body)
                seen.add(body)
            continue
        layer, first, second = item
        low, high = sorted([first, second])
        inside = sorted(point for point in points.get(layer, ()) if low < point < high and
                        (point[0] == low[0] == high[0] or point[1] == low[1] == high[1]))
        chain = [low] + inside + [high]
        for a, b in zip(chain, chain[1:]):
            piece = f"M{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
            if piece not in seen:
                result.append(piece)
                seen.add(piece)
    return result


def write_def(path, head, names, entries, added, tail):
    with open(path, "w") as output:
        output.write(head + f"NETS {len(names) + len(added)} ;\n")
        output.write("".join(entries[name] for name in names + added))
        output.write("END NETS\n" + tail)


def entry_text(header, bodies):
    if not bodies:
        return header.rstrip() + " ;\n"
    lines = [f"      + ROUTED {bodies[0]}"] + [f"      NEW {body}" for body in bodies[1:]]
    return header.rstrip() + "\n" + "\n".join(lines) + " ;\n"


def header_of(entry):
    return re.split(r"\+ ROUTED", entry)[0] if "+ ROUTED" in entry else re.sub(r"\s*;\s*$", "", entry)


# least area on M4 over its width
PAD_LENGTH = 84


class Design:
    def __init__(self, args):
        self.widths, self.vias = read_lef(args.lef)
        self.cells = read_cells(args.cells)
        self.head, self.names, self.entries, self.tail = read_nets(args.start)
        self.vias.update(def_vias(self.head))
        self.components = components(self.head)
        self.lines, self.nets, self.leaving, self.joining = read_patch(args.patch)
        for instance, _, _, _ in self.lines:
            if instance not in self.components:
                sys.exit(f"splice: FAIL patch instance {instance} is not in C0's design")
        self.load_others_m4()

    def stubs(self):
        """Kept and pruned statements of each patch net of C0, and the stub that stays of the pruned."""
        found = {}
        for name in sorted(self.nets):
            if name not in self.entries:
                continue
            terminals = [box for instance, pin in connections(self.entries[name])
                         if (instance, pin) not in self.leaving.get(name, set())
                         for box in pin_boxes(self.components[instance], self.cells, pin)]
            kept, pruned = prune(self.entries[name], terminals, self.widths, self.vias)
            found[name] = (kept, pruned, stub_statements(pruned, self.widths, self.vias, self.others_m4))
        return found

    def load_others_m4(self):
        """Metal on M4 of the nets outside the patch, over the patch's area."""
        area = self.area(20000)
        boxes = []
        for name, entry in self.entries.items():
            if name in self.nets or " M4 " not in entry:
                continue
            for body in statements(entry):
                if body.startswith("M4") or re.search(r"VIA34|VIA45", body):
                    boxes.extend(box for layer, box in shapes(body, self.widths, self.vias)
                                 if layer == "M4" and box.overlaps(area))
        self.others_m4 = db.Region(boxes)

    def spare_report(self):
        """Each spare used, its cluster, type and distance to the centre of the logic cells it joins (other
        spares left out), whether it is the nearest free one of its type there, and the spares left."""
        def place(instance):
            master, x, y, _ = self.components[instance]
            return x, y
        used = sorted({instance for instance, _, _, _ in self.lines if instance.startswith("spare_")})
        spares = {name: component[0] for name, component in self.components.items()
                  if name.startswith("spare_") and not name.endswith("_tie")}
        lines = []
        for spare in used:
            joined = set()
            for instance, pin, _, net in self.lines:
                if instance != spare or net == "-":
                    continue
                cells = [cell for cell, _ in connections(self.entries.get(net, ""))
                         if (cell, _) not in self.leaving.get(net, set())]
                cells += [cell for cell, _ in self.joining.get(net, [])]
                joined.update(cell for cell in cells if not cell.startswith("spare_"))
            points = [place(cell) for cell in joined]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            distance = lambda name: (abs(place(name)[0] - centre[0]) + abs(place(name)[1] - centre[1])) / 1000
            free = [name for name, master in spares.items() if master == spares[spare] and name not in used]
            nearer = sorted((distance(name), name) for name in free if distance(name) < distance(spare))
            cluster = spare.rsplit("_", 2)[0]
            note = "nearest free" if not nearer else f"{len(nearer)} free nearer, the nearest {nearer[0][1]} at {nearer[0][0]:.1f} um"
            lines.append(f"spare {spare}: cluster {cluster}, {spares[spare]}, {distance(spare):.1f} um from the "
                         f"{len(joined)} logic cells it joins; {note}")
        for master in sorted(set(spares.values())):
            total = sum(1 for value in spares.values() if value == master)
            taken = sum(1 for name in used if spares[name] == master)
            lines.append(f"spares left {master}: {total - taken} of {total}")
        return lines

    def area(self, margin):
        points = [self.components[instance][1:3] for instance, _, _, _ in self.lines]
        return db.Box(min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                      max(x for x, _ in points) + margin, max(y for _, y in points) + margin)


def tap(bodies, centre, widths, vias, reach=15000):
    """The net's wire on M2 to M4 within reach of a pin, the nearest piece always included, as places where
    the pin's new wire may join it."""
    found = []
    for body in bodies:
        for layer, box in shapes(body, widths, vias):
            if layer in ("M2", "M3", "M4"):
                x = min(max(centre[0], box.left), box.right)
                y = min(max(centre[1], box.bottom), box.top)
                found.append((abs(x - centre[0]) + abs(y - centre[1]), layer, box))
    found.sort(key=lambda item: (item[0], item[1], item[2].left, item[2].bottom))
    return [item for index, item in enumerate(found) if index == 0 or item[0] <= reach]


def prepare(args, design):
    area = design.area(args.margin)
    found = design.stubs()
    trimmed = dict(design.entries)
    for name, (kept, pruned, stub) in found.items():
        trimmed[name] = entry_text(header_of(design.entries[name]), kept)
    write_def(args.output, design.head, design.names, trimmed, [], design.tail)

    # the held cuts over the patch, less every cut that the scratch design holds
    text = open(args.output).read()
    cuts = {layer: db.Region() for layer in HELD_CUTS}
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", text):
        for layer, box in design.vias.get(name, []):
            if layer in cuts:
                placed = box.moved(int(x), int(y))
                if placed.overlaps(area):
                    cuts[layer].insert(placed)
    stub_count, taps = 0, []
    with open(args.hold, "w") as output:
        for name, (kept, pruned, stub) in found.items():
            for body in stub:
                for layer, box in shapes(body, design.widths, design.vias):
                    output.write(f"stub {name} {layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                    if layer in cuts:
                        cuts[layer].insert(box)
                stub_count += 1
        for layer in HELD_CUTS:
            free = (db.Region(area) - cuts[layer].sized(56)).decompose_trapezoids_to_region(0)
            for polygon in free.each():
                box = polygon.bbox()
                output.write(f"keepout {layer} {box.left} {box.bottom} {box.right} {box.top}\n")

        # nets that get new wire, and for an existing one a tap for each pin that joins it
        for name in sorted(design.joining):
            output.write(f"route {name}\n")
            if name not in design.entries:
                continue
            kept = found[name][0]
            if not kept:
                # nothing left of its wire: the net is routed whole, from its old pins too
                output.write(f"whole {name}\n")
                continue
            for instance, pin in design.joining[name]:
                boxes = pin_boxes(design.components[instance], design.cells, pin)
                centre = (sum(box.center().x for _, box in boxes) // len(boxes),
                          sum(box.center().y for _, box in boxes) // len(boxes))
                places = tap(kept, centre, design.widths, design.vias)
                if not places:
                    sys.exit(f"prepare: FAIL net {name} has no wire on M2 to M4 to tap for {instance}/{pin}")
                for distance, layer, box in places:
                    output.write(f"tap {name} {instance} {pin} {layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                taps.append(places[0][0])
    pruned_count = sum(len(pruned) for _, pruned, _ in found.values())
    print(f"prepare: {pruned_count} statements cut from {sum(1 for _, p, _ in found.values() if p)} patch nets, "
          f"{stub_count} kept as stubs; {len(taps)} pins tap their nets' wire, the farthest "
          f"{max(taps, default=0) / 1000:.1f} um from it; cuts V4 to V8 kept out over {area.width() / 1000:.1f} x {area.height() / 1000:.1f} um "
          f"but for {sum(region.count() for region in cuts.values())} cuts there")
    return 0


def splice(args, design):
    found = design.stubs()
    _, routed_names, routed_entries, _ = read_nets(args.routed)
    missing = sorted(name for name in design.joining if name not in routed_entries)
    if missing:
        sys.exit(f"splice: FAIL routed nets missing from the scratch design: {' '.join(missing)}")
    widths, vias = design.widths, design.vias

    failures, report, final = [], [], {}
    for name in sorted(design.nets):
        routed = statements(routed_entries[name]) if name in design.joining else []
        if name in design.joining and not routed:
            failures.append(f"net {name} got no new wire")
        reaching = [layer for layer, _ in (part for body in routed for part in shapes(body, widths, vias))
                    if layer in HELD]
        if reaching:
            failures.append(f"the new wire of net {name} reaches {' '.join(sorted(set(reaching)))}")
        if name in design.entries:
            kept, pruned, stub = found[name]
            header = patched_header(name, design.entries[name], design.leaving.get(name, set()),
                                    design.joining.get(name, []))
            bodies = split_at_joins(kept + stub + routed)
            status = f"{len(pruned)} statements cut, {len(stub)} kept as a stub, {len(routed)} new"
        else:
            header = header_of(routed_entries[name])
            bodies = routed
            status = f"new, {len(routed)} statements"
        final[name] = entry_text(header, bodies)
        before = regions(statements(design.entries.get(name, "")), widths, vias, HELD)
        after = regions(bodies, widths, vias, HELD)
        changed = [layer for layer in HELD if not (before[layer] ^ after[layer]).is_empty()]
        if changed:
            failures.append(f"net {name} differs from C0's on {' '.join(changed)}")
        report.append(f"net {name}: {status}")

    added_nets = [name for name in routed_names if name in design.nets and name not in design.entries]
    merged = dict(design.entries)
    merged.update(final)
    write_def(args.output, design.head, design.names, merged, added_nets, design.tail)

    # everything but the patch's nets must read as C0's
    check_head, check_names, check_entries, check_tail = read_nets(args.output)
    if check_head != design.head or check_tail != design.tail:
        failures.append("a section outside NETS differs from C0's")
    outside = [name for name in design.names
               if name not in design.nets and check_entries.get(name) != design.entries[name]]
    if outside:
        failures.append(f"{len(outside)} nets outside the patch differ from C0's, such as {outside[0]}")
    if check_names[:len(design.names)] != design.names:
        failures.append("the order of C0's nets changed")

    # masks that the patch changes, over every patch net
    layers = sorted({layer for name in design.nets for layer, _ in
                     (part for body in statements(final[name]) + statements(design.entries.get(name, ""))
                      for part in shapes(body, widths, vias))}, key=lambda layer: (layer[0], int(layer[1:])))
    changed_layers = []
    for layer in layers:
        before = regions([body for name in design.nets for body in statements(design.entries.get(name, ""))],
                         widths, vias, [layer])[layer]
        after = regions([body for name in design.nets for body in statements(final[name])], widths, vias, [layer])[layer]
        if not (before ^ after).is_empty():
            changed_layers.append(layer)
    report.append(f"layers changed: {' '.join(changed_layers)}")
    report.extend(design.spare_report())

    stubs = sum(1 for kept, pruned, stub in found.values() if stub)
    report.append(f"patch nets {len(design.nets)}: {len(added_nets)} new, {len(design.nets) - len(added_nets)} "
                  f"changed, {stubs} with a stub on held layers; nets outside the patch changed {len(outside)}")
    for failure in failures:
        report.append(f"splice: FAIL {failure}")
    report.append("splice: " + ("FAIL" if failures else "PASS"))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[-(len(failures) + 2):]))
    return 1 if failures else 0


def show(args):
    """C1's DEF with the wiring of every net but the patch's taken out, for a picture of the patch."""
    head, names, entries, tail = read_nets(args.start)
    nets = read_patch(args.patch)[1]
    shown = {name: entry if name in nets else header_of(entry).rstrip() + " ;\n" for name, entry in entries.items()}
    special = re.compile(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", re.M | re.S)
    write_def(args.output, special.sub("", head), names, shown, [], tail)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["prepare", "splice", "show"])
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--cells", nargs="+", required=True, help="the cell LEFs")
    parser.add_argument("--start", required=True, help="C0's routed DEF")
    parser.add_argument("--patch", required=True, help="the patch description")
    parser.add_argument("--routed", help="splice: the scratch design after routing")
    parser.add_argument("--output", required=True, help="the DEF written")
    parser.add_argument("--hold", help="prepare: the shapes for the route to keep clear of")
    parser.add_argument("--report", help="splice: one line a patch net")
    parser.add_argument("--margin", type=int, default=20000, help="keep-out beyond the patch's cells, in DEF units")
    args = parser.parse_args()
    if args.mode == "show":
        return show(args)
    design = Design(args)
    if args.mode == "prepare":
        return prepare(args, design)
    return splice(args, design)


if __name__ == "__main__":
    sys.exit(main())

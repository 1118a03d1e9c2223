#!/usr/bin/env python3
"""Slice vias next to the edge pins, where the top drops its own vias.

The level above sees the slice through an abstract with no cut shapes, so its
router may land a via anywhere on a pin, the outer end included. Every slice
cut on the cut layers above and below a pin's layer must therefore keep the cut
spacing from the whole pin shape. The spacing is the larger of the technology
LEF's and the DRC deck's rule for that cut layer.

With --abstract, the abstract that the top routes against is read as well: a
top via on a cut layer can land on a pin only where the metal layer across that
cut is free of the abstract's obstructions, and anywhere outside the outline.
A slice cut must then keep the cut spacing from those parts of the pin and from
the edge that the pin lies on.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"
DECK_SPACING = {"V1": 18, "V2": 18, "V3": 30, "V4": 33, "V5": 33, "V6": 45, "V7": 45}
SEARCH = 2000
BIN = 2000

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


def rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def technology(path):
    """Layer order, cut spacing and the cuts of each fixed via, in nm."""
    layers, spacing, vias = [], {}, {}
    kind = {}
    text = open(path).read()
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1", text, re.S):
        match = re.search(r"\bTYPE (\w+) ;", body)
        if match is None:
            continue
        layers.append(name)
        kind[name] = match.group(1)
        if kind[name] == "CUT":
            default = re.search(r"\bDEFAULT ([\d.]+)", body) or re.search(r"\n\s*SPACING ([\d.]+) ;", body)
            if default is None:
                raise Unread(f"no spacing for cut layer {name} in {path}")
            spacing[name] = max(round(float(default.group(1)) * 1000), DECK_SPACING.get(name, 0))
    for name, body in re.findall(r"\nVIA (\S+)(?: DEFAULT| Default)?\n(.*?)\nEND \1", text, re.S):
        cuts = []
        current = None
        for line in body.splitlines():
            layer = re.match(r"\s*LAYER (\S+) ;", line)
            if layer:
                current = layer.group(1)
                continue
            box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if box and kind.get(current) == "CUT":
                cuts.append((current, rect(*(round(float(v) * 1000) for v in box.groups()))))
        vias[name] = cuts
    return layers, kind, spacing, vias


def statements(path, sections):
    """Yield (section, tokens) for each statement of the DEF sections asked for."""
    section = None
    tokens = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                    tokens = []
                elif words[0] == "DIEAREA":
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    if tokens:
                        yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def generated_via(tokens):
    """Bounding box of the cut array of a DEF via built from a via rule."""
    values = {}
    i = 0
    while i < len(tokens):
        if tokens[i] == "+":
            key = tokens[i + 1]
            j = i + 2
            while j < len(tokens) and tokens[j] != "+":
                j += 1
            values[key] = tokens[i + 2:j]
            i = j
        else:
            i += 1
    if "RECT" in values or "POLYGON" in values:
        return None
    try:
        cut = values["LAYERS"][1]
        width, height = (int(v) for v in values["CUTSIZE"])
        space_x, space_y = (int(v) for v in values["CUTSPACING"])
        rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
        origin = [int(v) for v in values.get("ORIGIN", ["0", "0"])]
        offset = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError, IndexError):
        raise Unread(f"unread via rule: {' '.join(tokens[:40])}")
    total_x = columns * width + (columns - 1) * space_x
    total_y = rows * height + (rows - 1) * space_y
    x0 = origin[0] + offset[0] - total_x // 2
    y0 = origin[1] + offset[1] - total_y // 2
    return [(cut, (x0, y0, x0 + total_x, y0 + total_y))]


def fixed_via(tokens):
    """Cuts of a DEF via drawn as rectangles; layer names are checked later."""
    cuts = []
    for i, token in enumerate(tokens):
        if token == "RECT":
            layer = tokens[i + 1]
            numbers = [t for t in tokens[i + 2:i + 10] if t not in ("(", ")")][:4]
            cuts.append((layer, rect(*(int(v) for v in numbers))))
    return cuts


def routed_vias(tokens, vias):
    """Via names and places along the routing of one net statement."""
    found = []
    point = None
    routing = False
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "+" and i + 1 < count:
            routing = tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            point = None
            i += 2
            continue
        if token == "NEW":
            point = None
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if routing:
                if point is None and "*" in values[:2]:
                    raise Unread(f"repeated coordinate with no point before it: {' '.join(tokens[:12])}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
            i = end + 1
            continue
        if routing and token == "RECT" and i + 1 < count and tokens[i + 1] == "(":
            i = tokens.index(")", i + 1) + 1
            continue
        if routing and token in vias and point is not None:
            if i + 1 < count and tokens[i + 1] == "DO":
                raise Unread(f"via array {token} is not read")
            found.append((token, point))
        i += 1
    return found


def read_def(path, vias):
    die = None
    pins = []
    placed = []
    for section, tokens in statements(path, ("PINS", "VIAS", "NETS", "SPECIALNETS")):
        if section == "DIEAREA":
            numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
            die = rect(*numbers[:4])
        elif section == "VIAS":
            if tokens[0] != "-":
                raise Unread(f"unread via statement: {' '.join(tokens[:12])}")
            cuts = generated_via(tokens) or fixed_via(tokens)
            vias[tokens[1]] = cuts
        elif section == "PINS":
            if tokens[0] != "-":
                raise Unread(f"unread pin statement: {' '.join(tokens[:12])}")
            pins.append(tokens)
        else:
            if tokens[0] != "-":
                raise Unread(f"unread net statement: {' '.join(tokens[:12])}")
            net = tokens[1]
            for name, point in routed_vias(tokens, vias):
                placed.append((net, name, point))
    if die is None:
        raise Unread(f"no DIEAREA in {path}")
    return die, pins, placed


def pin_shapes(tokens):
    """Layer and rectangle of each port shape of one pin statement."""
    name = tokens[1]
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else name
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    shapes = []
    boxes = []
    place = None
    i = 0
    while i < len(tokens):
        if tokens[i] == "LAYER":
            layer = tokens[i + 1]
            numbers = [t for t in tokens[i + 2:i + 12] if t not in ("(", ")")]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            boxes.append((layer, [int(v) for v in numbers[:4]]))
        elif tokens[i] in ("PLACED", "FIXED", "COVER"):
            numbers = [t for t in tokens[i + 1:i + 6] if t not in ("(", ")")]
            place = (int(numbers[0]), int(numbers[1]), numbers[2])
        elif tokens[i] in ("POLYGON", "VIA"):
            raise Unread(f"pin {name}: {tokens[i]} port shapes are not read")
        i += 1
    if boxes and place is None:
        raise Unread(f"pin {name} has shapes but no place")
    for layer, (x0, y0, x1, y1) in boxes:
        turn = ORIENTS[place[2]]
        ax, ay = turn(x0, y0)
        bx, by = turn(x1, y1)
        shapes.append((layer, rect(ax + place[0], ay + place[1], bx + place[0], by + place[1])))
    return name, net, use, shapes


def edge_of(box, die):
    sides = []
    if box[0] <= die[0]:
        sides.append("W")
    if box[2] >= die[2]:
        sides.append("E")
    if box[1] <= die[1]:
        sides.append("S")
    if box[3] >= die[3]:
        sides.append("N")
    return "".join(sides)


def subtract(box, hole):
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if hx0 > x0:
        pieces.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
    if hx1 < x1:
        pieces.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return pieces


def abstract_obstructions(path):
    """Outline size and obstruction rectangles by layer of a block abstract, in nm."""
    text = open(path).read()
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
    start = text.find("\n  OBS\n")
    if size is None or start < 0:
        raise Unread(f"no SIZE or OBS in {path}")
    end = text.index("\n  END\n", start)
    obstructions = defaultdict(list)
    layer = None
    for line in text[start + 7:end].splitlines():
        match = re.match(r"\s+LAYER (\S+)(?: DESIGNRULEWIDTH [\d.]+| EXCEPTPGNET)? ;$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$", line)
        if match is None or layer is None:
            raise Unread(f"unread obstruction line in {path}: {line!r}")
        obstructions[layer].append(rect(*(round(float(v) * 1000) for v in match.groups())))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), obstructions


def landing(box, metal, obstructions):
    """Parts of a pin shape where a top via can land across to the metal layer given."""
    pieces = [box]
    for hole in obstructions.get(metal, ()):
        if hole[0] < box[2] and hole[2] > box[0] and hole[1] < box[3] and hole[3] > box[1]:
            pieces = [part for piece in pieces for part in subtract(piece, hole)]
    return pieces


def edge_gap(cut, edge, die):
    """Distance from a cut inside the outline to the edge that a pin lies on."""
    return min({"W": cut[0] - die[0], "E": die[2] - cut[2], "S": cut[1] - die[1], "N": die[3] - cut[3]}[side]
               for side in edge)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    parser.add_argument("--abstract", help="the abstract that the level above routes against")
    args = parser.parse_args()

    try:
        layers, kind, spacing, vias = technology(args.lef)
        die, pin_statements, placed = read_def(args.def_file, vias)
        obstructions = None
        if args.abstract:
            size, obstructions = abstract_obstructions(args.abstract)
            if size != (die[2] - die[0], die[3] - die[1]):
                raise Unread(f"abstract outline {size} nm differs from the DEF's die {die}")
    except (OSError, Unread, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # cuts of every placed via, by layer, binned for the search
    bins = defaultdict(list)
    by_net = defaultdict(list)
    for net, name, (x, y) in placed:
        for layer, box in vias[name]:
            if kind.get(layer) != "CUT":
                print(f"FAIL: via {name} has a cut on {layer}, which is no cut layer")
                return 1
            cut = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            bins[layer, cut[0] // BIN, cut[1] // BIN].append(cut)
            by_net[net].append((layer, cut))

    rows = []
    for tokens in pin_statements:
        name, net, use, shapes = pin_shapes(tokens)
        if use in ("POWER", "GROUND"):
            continue
        for layer, box in shapes:
            edge = edge_of(box, die)
            if not edge:
                continue
            index = layers.index(layer)
            cuts = [c for c in (layers[index - 1] if index else None,
                                layers[index + 1] if index + 1 < len(layers) else None)
                    if c and kind.get(c) == "CUT"]
            # where a top via on each cut layer can land: the whole pin, or with the abstract
            # the pin's parts free on the metal across the cut, and the outside
            targets = {}
            for c in cuts:
                if obstructions is None:
                    targets[c] = [box]
                else:
                    across = layers[layers.index(c) * 2 - index]
                    targets[c] = landing(box, across, obstructions)

            def distance(c, cut):
                found = min((gap(cut, part) for part in targets[c]), default=math.inf)
                if obstructions is not None:
                    found = min(found, edge_gap(cut, edge, die))
                return found

            # the cut layer with the least room decides
            own = min(((distance(c, cut) - spacing[c], distance(c, cut), c) for c, cut in by_net[net] if c in cuts),
                      default=(math.inf, math.inf, None))
            near = (math.inf, math.inf, None)
            for c in cuts:
                for bx in range((box[0] - SEARCH) // BIN, (box[2] + SEARCH) // BIN + 1):
                    for by in range((box[1] - SEARCH) // BIN, (box[3] + SEARCH) // BIN + 1):
                        for cut in bins.get((c, bx, by), ()):
                            near = min(near, (distance(c, cut) - spacing[c], distance(c, cut), c))
            limit = spacing[near[2]] if near[2] else 0
            rows.append((near[0], name, layer, edge, own[1:], near[1:], limit))

    if not rows:
        print(f"FAIL: no signal pin on the edge of {args.def_file}")
        return 1

    def text(found):
        distance, cut = found
        return f"{cut} {distance:6.1f}" if cut else "none"

    rows.sort()
    print(f"{'pin':32s} {'layer':5s} {'edge':4s} {'own net via, nm':>16s} {'any via, nm':>16s} {'spacing':>7s}")
    for margin, name, layer, edge, own, near, limit in rows:
        verdict = "FAIL" if margin < 0 else "ok"
        print(f"{name:32s} {layer:5s} {edge:4s} {text(own):>16s} {text(near):>16s} {limit:7d}  {verdict}")
    failed = [row for row in rows if row[0] < 0]
    spacings = ", ".join(f"{c} {spacing[c]}" for c in sorted({r[5][1] for r in rows if r[5][1]}))
    if failed:
        worst = failed[0]
        names = ", ".join(sorted({row[1] for row in failed})[:12])
        print(f"FAIL: {len(failed)} of {len(rows)} edge pin shapes have a slice via closer to the pin than the cut "
              f"spacing ({spacings} nm); worst {worst[1]}, {worst[5][1]} at {worst[5][0]:.1f} nm; pins: {names}")
        return 1
    best = rows[0]
    print(f"PASS: {len(rows)} edge pin shapes keep every slice via on the cut layers beside them at least the cut "
          f"spacing ({spacings} nm) away; closest {best[1]}, {best[5][1]} at {best[5][0]:.1f} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())

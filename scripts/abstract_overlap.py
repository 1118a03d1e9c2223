#!/usr/bin/env python3
"""Routed shapes of a DEF held against a block abstract's obstructions.

With --instance (the top's DEF): lists the top's wires and vias that lie inside
the obstructions of each named block, counted by layer; the top's router will
have to move these once it reads the abstract. Without it (the block's own
DEF): lists the block's shapes that the abstract leaves open, outside the pin
corridors' own nets, which the abstract would hide from the top.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_pin_vias import TECH_LEF, Unread, pin_shapes, rect, statements

BIN = 5000


def technology(path):
    widths, vias, kind = {}, {}, {}
    source = open(path).read()
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1", source, re.S):
        match = re.search(r"\bTYPE (\w+) ;", body)
        if match:
            kind[name] = match.group(1)
        width = re.search(r"\n\s*WIDTH ([\d.]+) ;", body)
        if width:
            widths[name] = round(float(width.group(1)) * 1000)
    for name, body in re.findall(r"\nVIA (\S+)(?: DEFAULT| Default)?\n(.*?)\nEND \1", source, re.S):
        shapes, current = [], None
        for line in body.splitlines():
            layer = re.match(r"\s*LAYER (\S+) ;", line)
            if layer:
                current = layer.group(1)
            box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if box:
                shapes.append((current, rect(*(round(float(v) * 1000) for v in box.groups()))))
        vias[name] = shapes
    return widths, vias, kind


def def_via(tokens):
    values, i = defaultdict(list), 2
    while i < len(tokens):
        if tokens[i] == "+":
            key, j = tokens[i + 1], i + 2
            while j < len(tokens) and tokens[j] != "+":
                j += 1
            values[key].append(tokens[i + 2:j])
            i = j
        else:
            i += 1
    if "RECT" in values:
        shapes = []
        for item in values["RECT"]:
            numbers = [int(t) for t in item[1:] if t not in ("(", ")")][:4]
            shapes.append((item[0], rect(*numbers)))
        return shapes
    try:
        bottom, cut, top = values["LAYERS"][0]
        width, height = (int(v) for v in values["CUTSIZE"][0])
        space_x, space_y = (int(v) for v in values["CUTSPACING"][0])
        enclosure = [int(v) for v in values["ENCLOSURE"][0]]
        rows, columns = (int(v) for v in values.get("ROWCOL", [["1", "1"]])[0])
    except (KeyError, ValueError, IndexError):
        raise Unread(f"unread via: {' '.join(tokens[:30])}")
    total_x = columns * width + (columns - 1) * space_x
    total_y = rows * height + (rows - 1) * space_y
    cut_box = (-total_x // 2, -total_y // 2, total_x - total_x // 2, total_y - total_y // 2)
    grow = lambda box, dx, dy: (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)
    return [(cut, cut_box), (bottom, grow(cut_box, enclosure[0], enclosure[1])),
            (top, grow(cut_box, enclosure[2], enclosure[3]))]


def segment(a, b, width, extension):
    half = width // 2
    if a[1] == b[1]:
        return rect(min(a[0], b[0]) - extension, a[1] - half, max(a[0], b[0]) + extension, a[1] + half)
    if a[0] == b[0]:
        return rect(a[0] - half, min(a[1], b[1]) - extension, a[0] + half, max(a[1], b[1]) + extension)
    raise Unread(f"diagonal wire from {a} to {b}")


def net_shapes(tokens, widths, vias, rules, special):
    """(layer, rect, kind) of every wire, patch and via of one net statement."""
    shapes = []
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1], {})
    i, count = 0, len(tokens)
    routing = False
    layer = point = None
    width = 0
    while i < count:
        token = tokens[i]
        if token in ("+", "NEW") and i + 1 < count:
            keyword = tokens[i + 1] if token == "+" else "NEW"
            if keyword in ("SHAPE", "MASK", "STYLE"):
                i += 3
                continue
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
            if keyword == "RECT" and special:
                numbers = [int(t) for t in tokens[i + 3:i + 11] if t not in ("(", ")")][:4]
                shapes.append((tokens[i + 2], rect(*numbers), "patch"))
                i += 3
                continue
            if routing:
                i += 1 if token == "NEW" else 2
                layer = tokens[i]
                point = None
                width = (rule or {}).get(layer, widths.get(layer, 0))
                i += 1
                if special and i < count and tokens[i].isdigit():
                    width = int(tokens[i])
                    i += 1
                continue
            i += 2
            continue
        if not routing:
            if token == "(":
                i = tokens.index(")", i) + 1
            else:
                i += 1
            continue
        if token == "TAPER":
            width = widths.get(layer, 0)
        elif token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if point is not None:
                shapes.append((layer, segment(point, (x, y), width, extension), "wire"))
            point = (x, y)
            i = end + 1
            continue
        elif token == "RECT" and i + 1 < count and tokens[i + 1] == "(":
            box = rect(*(int(t) for t in tokens[i + 2:i + 6]))
            shapes.append((layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]),
                           "patch"))
            i = tokens.index(")", i + 2) + 1
            continue
        elif token in vias and point is not None:
            for via_layer, box in vias[token]:
                shapes.append((via_layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0],
                                           box[3] + point[1]), "via " + token))
        i += 1
    return shapes


def read_def(path, widths, vias, size=None, pattern=None):
    die, pins, nets, components = None, [], [], {}
    rules = {}
    outlines = None
    connections = defaultdict(set)
    for section, tokens in statements(path, ("PINS", "VIAS", "NETS", "SPECIALNETS", "NONDEFAULTRULES",
                                             "COMPONENTS")):
        if section == "DIEAREA":
            die = rect(*[int(t) for t in tokens if re.fullmatch(r"-?\d+", t)][:4])
        elif section == "VIAS":
            vias[tokens[1]] = def_via(tokens)
        elif section == "NONDEFAULTRULES":
            rule = rules.setdefault(tokens[1], {})
            for j, token in enumerate(tokens):
                if token == "LAYER" and tokens[j + 2] == "WIDTH":
                    rule[tokens[j + 1]] = int(tokens[j + 3])
        elif section == "COMPONENTS":
            if "FIXED" in tokens or "PLACED" in tokens:
                j = tokens.index("FIXED") if "FIXED" in tokens else tokens.index("PLACED")
                components[tokens[1]] = (tokens[2], int(tokens[j + 2]), int(tokens[j + 3]), tokens[j + 5])
        elif section == "PINS":
            pins.append(pin_shapes(tokens))
        else:
            # on the top, only shapes over the blocks asked for are kept
            if pattern and outlines is None:
                outlines = [(x, y, x + size[0], y + size[1]) for name, (master, x, y, orient) in components.items()
                            if pattern.match(name)]
            if pattern:
                for j, token in enumerate(tokens):
                    if token == "(" and j + 3 < len(tokens) and tokens[j + 3] == ")" and pattern.match(tokens[j + 1]):
                        connections[tokens[1]].add((tokens[j + 1], tokens[j + 2]))
            for layer, box, kind in net_shapes(tokens, widths, vias, rules, section == "SPECIALNETS"):
                if outlines is None or any(o[0] < box[2] and box[0] < o[2] and o[1] < box[3] and box[1] < o[3]
                                           for o in outlines):
                    nets.append((tokens[1], layer, box, kind))
    return die, pins, nets, components, connections


def abstract(path):
    source = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", source)
    start = source.index("\n  OBS\n")
    end = source.index("\n  END\n", start)
    obstructions = defaultdict(list)
    layer = None
    for line in source[start + 7:end].splitlines():
        match = re.match(r"\s+LAYER (\S+)(?: DESIGNRULEWIDTH [\d.]+)? ;", line)
        if match:
            layer = match.group(1)
            continue
        numbers = re.match(r"\s+RECT\s+([-\d. ]+) ;", line)
        if numbers is None:
            raise Unread(f"unread obstruction line {line!r}")
        obstructions[layer].append(tuple(round(float(v) * 1000) for v in numbers.group(1).split()))
    pins = defaultdict(list)
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", source, re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", body):
            for numbers in re.findall(r"RECT\s+([-\d. ]+) ;", rects):
                pins[name].append((layer, tuple(round(float(v) * 1000) for v in numbers.split())))
    size = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return size, obstructions, pins


def binned(boxes):
    index = defaultdict(list)
    for box in boxes:
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                index[bx, by].append(box)
    return index


def touching(index, box):
    found = set()
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            for other in index.get((bx, by), ()):
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    found.add(other)
    return found


def uncovered(box, covers):
    pieces = [box]
    for cover in covers:
        kept = []
        for x0, y0, x1, y1 in pieces:
            if cover[0] >= x1 or cover[2] <= x0 or cover[1] >= y1 or cover[3] <= y0:
                kept.append((x0, y0, x1, y1))
                continue
            if cover[1] > y0:
                kept.append((x0, y0, x1, cover[1]))
            if cover[3] < y1:
                kept.append((x0, cover[3], x1, y1))
            low, high = max(y0, cover[1]), min(y1, cover[3])
            if cover[0] > x0:
                kept.append((x0, low, cover[0], high))
            if cover[2] < x1:
                kept.append((cover[2], low, x1, high))
        pieces = kept
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("def_file")
    parser.add_argument("--instance", action="append", default=[], help="block instance in the DEF, * allowed")
    parser.add_argument("--lef-tech", default=TECH_LEF)
    args = parser.parse_args()

    try:
        widths, vias, kind = technology(args.lef_tech)
        size, obstructions, block_pins = abstract(args.lef)
        pattern = None
        if args.instance:
            pattern = re.compile("|".join(re.escape(name).replace(r"\*", ".*") for name in args.instance) + "$")
        die, pins, nets, components, connections = read_def(args.def_file, widths, vias, size, pattern)
    except (OSError, Unread, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not nets:
        print(f"FAIL: no routed shape in {args.def_file}")
        return 1
    metal = [layer for layer in obstructions if kind.get(layer) == "ROUTING"]

    if not args.instance:
        # the block's own shapes that the abstract leaves open
        pin_nets = defaultdict(list)
        for name, net, use, shapes in pins:
            for layer, box in shapes:
                pin_nets[net].append((layer, box))
        index = {layer: binned(obstructions[layer]) for layer in metal}
        hidden = Counter()
        for net, layer, box, what in nets:
            if layer not in index:
                continue
            rest = uncovered(box, touching(index[layer], box))
            rest = [piece for piece in rest if piece[0] < size[0] and piece[2] > 0 and piece[1] < size[1]
                    and piece[3] > 0]
            if not rest or any(layer == pin_layer for pin_layer, _ in pin_nets.get(net, [])):
                continue
            hidden[layer] += 1
            print(f"open  {net:40s} {layer:3s} {what:10s} {box}")
        total = sum(hidden.values())
        print(f"{'FAIL' if total else 'PASS'}: {total} shapes of nets other than the pins' lie in the abstract's "
              f"open area ({', '.join(f'{k} {v}' for k, v in sorted(hidden.items())) or 'none'})")
        return 1 if total else 0

    # the top's shapes inside each block's obstructions
    blocks = {name: place for name, place in components.items() if pattern.match(name)}
    if not blocks:
        print(f"FAIL: no instance matches {args.instance}")
        return 1
    index = defaultdict(list)
    outlines = {}
    for name, (master, x, y, orient) in sorted(blocks.items()):
        if orient != "N":
            print(f"FAIL: {name} is placed {orient}; only N is read")
            return 1
        outlines[name] = (x, y, x + size[0], y + size[1])
        for layer in metal:
            for box in obstructions[layer]:
                index[layer].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y, name))
    binned_index = {layer: binned([b[:4] for b in boxes]) for layer, boxes in index.items()}
    owner = {layer: {b[:4]: b[4] for b in boxes} for layer, boxes in index.items()}
    counts = Counter()
    by_block = Counter()
    nets_in = defaultdict(set)
    for net, layer, box, what in nets:
        if layer not in binned_index:
            continue
        hits = touching(binned_index[layer], box)
        if not hits:
            continue
        name = owner[layer][next(iter(hits))]
        x, y = blocks[name][1], blocks[name][2]
        local = (box[0] - x, box[1] - y, box[2] - x, box[3] - y)
        # a supply via onto the block's own supply pin, or a shape on a pin of its own net
        pin_names = [pin for instance, pin in connections.get(net, ()) if instance == name]
        if net in block_pins:
            pin_names.append(net)
        on_pin = any(pin_layer == layer and pin_box[0] < local[2] and local[0] < pin_box[2]
                     and pin_box[1] < local[3] and local[1] < pin_box[3]
                     for pin in pin_names for pin_layer, pin_box in block_pins.get(pin, ()))
        group = ("supply" if net in block_pins else "on pin") if on_pin else "route"
        if pin_names and not on_pin:
            group = "access"
        counts[group, layer] += 1
        by_block[name, group] += 1
        nets_in[group].add(net)
        print(f"inside {name:9s} {group:7s} {layer:3s} {what:10s} {net:40s} top {box} slice {local}")
    layers = sorted({layer for group, layer in counts})
    print(f"{'group':8s} " + " ".join(f"{layer:>7s}" for layer in layers) + "   total   nets")
    for group in ("route", "access", "on pin", "supply"):
        row = [counts[group, layer] for layer in layers]
        print(f"{group:8s} " + " ".join(f"{value:7d}" for value in row) + f" {sum(row):7d} {len(nets_in[group]):6d}")
    print(f"{'instance':10s} " + " ".join(f"{group:>7s}" for group in ("route", "access", "on pin", "supply")))
    for name in sorted(blocks):
        print(f"{name:10s} " + " ".join(f"{by_block[name, group]:7d}" for group in ("route", "access", "on pin", "supply")))
    total = sum(counts.values())
    print(f"{total} top shapes lie inside the obstructions of {len(blocks)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())

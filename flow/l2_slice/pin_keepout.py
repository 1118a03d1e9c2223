#!/usr/bin/env python3
"""Write the slice abstract that the top routes against.

The plain abstract describes the slice's own wires, grown and merged, and
leaves gaps between them. The slice has no pin on M1 and M2, so those layers
become one obstruction each over the outline, the margin between the rows and
the edge included: the slice's pin escapes run on M2 in that margin, and top
M2 wires in the gaps met them at the corner spacing. M3 to M6 keep the plain
obstructions, since the top needs their free tracks over the slice: with M3
closed as well, the centre channel's vertical tracks fell 77 gcells short.

A south or north M5 pin's stub continues past the 84 nm pin as an obstruction
of another owner, so a top wire that ends on the pin would have the stub's
corners in its end-of-line keep-out. Each such pin therefore sits in one
obstruction rectangle that reaches DEPTH into the slice and one track beyond
the pin on either side.
"""

import argparse
import re
import sys

DEPTH = 200
MARGIN = 48
LAYERS = ("M5",)
CLOSED = ("M1", "M2")


def microns(text):
    return round(float(text) * 1000)


def text(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle = (max(y0, hy0), min(y1, hy1))
    if hx0 > x0:
        pieces.append((x0, middle[0], hx0, middle[1]))
    if hx1 < x1:
        pieces.append((hx1, middle[0], x1, middle[1]))
    return pieces


def zone(pin, width, height):
    x0, y0, x1, y1 = pin
    if y0 == 0:
        return (x0 - MARGIN, 0, x1 + MARGIN, max(y1, DEPTH))
    if y1 == height:
        return (x0 - MARGIN, min(y0, height - DEPTH), x1 + MARGIN, height)
    return None


def clip(rect, width, height):
    x0, y0, x1, y1 = rect
    return (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    source = open(args.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", source)
    width, height = microns(size.group(1)), microns(size.group(2))

    # signal pin shapes on the edge
    zones = {}
    pins = re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", source, re.S)
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", body):
            for rect in re.findall(r"RECT\s+([-\d. ]+) ;", rects):
                box = zone(tuple(microns(v) for v in rect.split()), width, height)
                if box is None or layer not in LAYERS:
                    continue
                zones.setdefault(layer, []).append(clip(box, width, height))
    if not zones:
        sys.exit("no signal pin on the abstract's edge")

    # obstructions by layer, in order
    start = source.index("\n  OBS\n")
    end = source.index("\n  END\n", start)
    layers = {}
    order = []
    current = None
    for line in source[start + 7:end].splitlines():
        layer = re.match(r"\s+LAYER (\S+) ;", line)
        if layer:
            current = layer.group(1)
            if current not in layers:
                layers[current] = []
                order.append(current)
            continue
        rect = re.match(r"\s+RECT\s+([-\d. ]+) ;", line)
        if rect is None:
            sys.exit(f"unread obstruction line: {line!r}")
        layers[current].append(tuple(microns(v) for v in rect.group(1).split()))

    # layers without pins, closed over the outline
    for name, body in pins:
        for layer in re.findall(r"LAYER (\S+) ;", body):
            if layer in CLOSED and not re.search(r"USE (POWER|GROUND)", body):
                sys.exit(f"pin {name} on {layer}, which the abstract closes")
    for layer in CLOSED:
        if layer not in layers:
            order.append(layer)
        layers[layer] = [(0, 0, width, height)]

    for layer, boxes in zones.items():
        if layer not in layers:
            layers[layer] = []
            order.append(layer)
        rects = layers[layer]
        for box in boxes:
            kept = []
            for rect in rects:
                kept.extend(subtract(rect, box))
            rects = kept
        layers[layer] = rects + boxes

    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in layers[layer]:
            lines.append(f"     RECT  {text(x0)} {text(y0)} {text(x1)} {text(y1)} ;")
    result = source[:start + 1] + "\n".join(lines) + source[end:]
    open(args.output, "w").write(result)
    count = sum(len(boxes) for boxes in zones.values())
    print(f"pin keep-out: {len(pins)} pins, {count} rectangles on {len(zones)} layers, {' '.join(CLOSED)} closed over the outline")


if __name__ == "__main__":
    main()

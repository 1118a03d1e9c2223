#!/usr/bin/env python3
"""Clear the abstract's obstructions round each south and north signal pin.

The abstract's obstruction shapes follow the slice's own wires, so a pin stub
continues past the pin as an obstruction of another owner. A top wire that ends
on a south or north M5 pin then has the stub's corners in its end-of-line
keep-out. Each such pin therefore sits in one obstruction rectangle that reaches
DEPTH into the slice and one track beyond the pin on either side.

Side pins keep the plain abstract. Rectangles on the layers next to them, or on
the cut layers, left the router too few ways in: it placed access vias inside
them and stacked wires on the edge's M7 tracks.
"""

import argparse
import re
import sys

DEPTH = 200
MARGIN = 48
LAYERS = ("M5",)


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
    print(f"pin keep-out: {len(pins)} pins, {count} rectangles on {len(zones)} layers")


if __name__ == "__main__":
    main()

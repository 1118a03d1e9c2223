#!/usr/bin/env python3
"""Write the slice abstract that the top routes against.

The slice owns M1 to M6 over its whole outline, so each of those layers is one
obstruction over the outline. Only the pin layers (M4, M5, M6) are opened, at
each edge pin: the pin itself and a corridor round it, one track aside and
AHEAD beyond the pin's inner end, which leaves the end-of-line keep-out of a top
wire ending on the pin free of obstruction corners. The open margin between the
slice rows and the outline is closed too: it carries slice wiring that the top
must not meet. Layers below M1 and above M6 keep the obstructions of the plain
abstract.
"""

import argparse
import re
import sys

OWNED = ("M1", "M2", "M3", "M4", "M5", "M6")
PITCH = {"M4": 48, "M5": 48, "M6": 64}
AHEAD = 60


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


def corridor(pin, layer, width, height):
    x0, y0, x1, y1 = pin
    aside = PITCH[layer]
    if x0 <= 0:
        return (0, y0 - aside, x1 + AHEAD, y1 + aside)
    if x1 >= width:
        return (x0 - AHEAD, y0 - aside, width, y1 + aside)
    if y0 <= 0:
        return (x0 - aside, 0, x1 + aside, y1 + AHEAD)
    if y1 >= height:
        return (x0 - aside, y0 - AHEAD, x1 + aside, height)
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

    # corridors of the signal pins on the edge
    holes = {}
    pins = re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", source, re.S)
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", body):
            if layer in OWNED and layer not in PITCH:
                sys.exit(f"pin {name} on {layer}, which the abstract closes")
            for rect in re.findall(r"RECT\s+([-\d. ]+) ;", rects):
                box = corridor(tuple(microns(v) for v in rect.split()), layer, width, height)
                if box is None:
                    sys.exit(f"pin {name} on {layer} does not reach the edge")
                holes.setdefault(layer, []).append(clip(box, width, height))
    if not holes:
        sys.exit("no signal pin on the abstract's edge")

    # obstructions of the plain abstract, by layer, in order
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

    # owned layers: the outline, less the corridors
    for layer in OWNED:
        rects = [(0, 0, width, height)]
        for hole in holes.get(layer, []):
            kept = []
            for rect in rects:
                kept.extend(subtract(rect, hole))
            rects = kept
        if layer not in layers:
            order.append(layer)
        layers[layer] = sorted(rects)

    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in layers[layer]:
            lines.append(f"     RECT  {text(x0)} {text(y0)} {text(x1)} {text(y1)} ;")
    result = source[:start + 1] + "\n".join(lines) + source[end:]
    open(args.output, "w").write(result)
    counts = ", ".join(f"{layer} {len(holes[layer])}" for layer in sorted(holes))
    print(f"pin keep-out: {len(pins)} pins, corridors on {counts}; M1 to M6 closed over the outline elsewhere")


if __name__ == "__main__":
    main()

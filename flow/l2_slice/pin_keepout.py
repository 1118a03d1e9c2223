#!/usr/bin/env python3
"""The slice's abstract for the top's router, from the plain abstract.

Usage: pin_keepout.py PLAIN.lef SLICE.def OUTPUT.lef

South and north M5 pins. The abstract's obstruction shapes follow the slice's
own wires, so a pin stub continues past the pin as an obstruction of another
owner. A top wire that ends on a south or north M5 pin then has the stub's
corners in its end-of-line keep-out. Each such pin therefore sits in one
obstruction rectangle that reaches DEPTH into the slice and one track beyond
the pin on either side. M4 and M6 are closed over the same width to
ACROSS_DEPTH, past the pin's inner end, so that the top reaches the pin along
M5 and lands no via of its own beside the slice's via on the pin. A strip
along the whole south edge on those layers would do the same, but the top's
row channels run in the slices' south margins, and its repair at global route
went astray without them.

West and east pins, on M4 and M6. The top reaches them along their own layer
from outside the slice. Two things broke that at the same few pins of every
slice:
- The plain abstract merges the slice's minimum-width wires near the edge into
  obstruction rectangles 0.08 um wide and more, which the spacing tables of M4
  and M6 take for wide metal (0.072 um to any wire). A top wire on a pin next
  to such a rectangle then broke the spacing, while the slice's own wires there
  are of minimum width and need only 0.024 (M4) and 0.032 um (M6). Obstructions
  on M4 and M6 within NARROW_DEPTH of the west and east edges are therefore
  given the design-rule width of the layer's minimum wire. The slice's routed
  DEF is read to confirm it: no M4 or M6 shape wider than the minimum (supply
  straps, wires of non-default rules) may lie within NARROW_DEPTH plus the
  wide-metal spacing of those edges.
- Where the top dropped a via onto a side pin instead, it landed within the
  cut spacing of the slice's own via at the pin's inner end, and ran M5 along
  the edge in the slice's margin into the next pin's via. So M3 (below M4) and
  M5 (between M4 and M6) are closed in one strip along each side edge,
  SIDE_DEPTH deep, over the pins' span and SIDE_MARGIN beyond it: no top via
  lands on a side pin inside the slice, and no top wire runs along its edge
  there. M7 stays open, since the top's M7 supply straps cross the slice.

M2 at the ends of the rows. The top runs M2 into the slice's west and east
margins to reach its own M3 there, and the DRC deck's M2 corner-to-corner
rule (20 nm), which the router does not know, found a top M2 corner against
the end of the slice's M2 rails at the core's edge. A band of M2 from
RAIL_BAND[0] outside to RAIL_BAND[1] inside the core's west and east edges,
over the rows' height, keeps top M2 away from the rail ends.
"""

import argparse
import re
import sys

DEPTH = 200
MARGIN = 48
LAYERS = ("M5",)
SIDE_DEPTH = 144
SIDE_MARGIN = 300
SIDE_LAYERS = ("M3", "M5")
ACROSS_LAYERS = ("M4", "M6")
ACROSS_DEPTH = 96
NARROW_DEPTH = 800
RAIL_BAND = (250, 30)
NARROW_WIDTH = {"M4": 24, "M6": 32}
WIDE_SPACING = 72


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


def wide_shapes_near_sides(path, width):
    """M4 and M6 shapes of the routed slice, wider than the minimum, near the west or east edge."""
    source = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", source)
    if units is None or int(units.group(1)) != 1000:
        sys.exit(f"{path}: expected 1000 database units a micron")
    reach = NARROW_DEPTH + WIDE_SPACING
    found = []

    def near(x0, x1):
        return min(x0, x1) < reach or max(x0, x1) > width - reach

    start, end = source.find("\nSPECIALNETS "), source.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no SPECIALNETS section")
    special = source[start:end]
    segments = re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?", special)
    if not segments:
        sys.exit(f"{path}: no supply wire read")
    for layer, wire, x0, y0, x1, y1 in segments:
        if layer not in NARROW_WIDTH or int(wire) <= NARROW_WIDTH[layer]:
            continue
        half = int(wire) // 2
        x0 = int(x0)
        x1 = x0 if x1 in ("", "*") else int(x1)
        if near(min(x0, x1) - half, max(x0, x1) + half):
            found.append(f"supply {layer} {int(wire)} nm at x {x0} to {x1}")

    start, end = source.find("\nNETS "), source.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    for statement in source[start:end].split(";"):
        if "NONDEFAULTRULE" not in statement:
            continue
        name = statement.split()[1]
        for layer, x0, x1 in re.findall(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) -?\d+[^)]*\)(?: \( (\S+) \S+[^)]*\))?", statement):
            if layer in NARROW_WIDTH:
                x1 = x0 if x1 in ("", "*") else x1
                if near(int(x0), int(x1)):
                    found.append(f"net {name} with a non-default rule on {layer} at x {x0} to {x1}")
    return found


def row_extent(path):
    """West, south, east and north edges of the slice's rows, from its routed DEF."""
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                      open(path).read(), re.M)
    if not rows:
        sys.exit(f"{path}: no ROW read")
    x0 = min(int(r[0]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    y1 = max(int(r[1]) for r in rows) + 270
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("slice_def")
    parser.add_argument("output")
    args = parser.parse_args()

    source = open(args.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", source)
    width, height = microns(size.group(1)), microns(size.group(2))

    wide = wide_shapes_near_sides(args.slice_def, width)
    if wide:
        sys.exit("wide M4 or M6 shapes near a side edge, so the narrow obstructions there would not hold: "
                 + "; ".join(wide[:5]))

    # signal pin shapes on the edge
    zones = {}
    across = []
    sides = {}
    pins = re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", source, re.S)
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", body):
            for rect in re.findall(r"RECT\s+([-\d. ]+) ;", rects):
                shape = tuple(microns(v) for v in rect.split())
                for side, on_edge in (("west", shape[0] == 0), ("east", shape[2] == width)):
                    if on_edge:
                        low, high = sides.get(side, (shape[1], shape[3]))
                        sides[side] = (min(low, shape[1]), max(high, shape[3]))
                box = zone(shape, width, height)
                if box is None or layer not in LAYERS:
                    continue
                if shape[1] == 0:
                    across.append(clip((shape[0] - MARGIN, 0, shape[2] + MARGIN, ACROSS_DEPTH), width, height))
                else:
                    across.append(clip((shape[0] - MARGIN, height - ACROSS_DEPTH, shape[2] + MARGIN, height),
                                       width, height))
                zones.setdefault(layer, []).append(clip(box, width, height))
    if not zones:
        sys.exit("no signal pin on the abstract's south or north edge")
    if set(sides) != {"west", "east"}:
        sys.exit(f"expected signal pins on the west and east edges, found {sorted(sides)}")
    strips = []
    for side, (low, high) in sorted(sides.items()):
        x0, x1 = (0, SIDE_DEPTH) if side == "west" else (width - SIDE_DEPTH, width)
        strips.append(clip((x0, low - SIDE_MARGIN, x1, high + SIDE_MARGIN), width, height))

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
    for layer in ACROSS_LAYERS:
        if layer not in layers:
            layers[layer] = []
            order.append(layer)
        layers[layer] = layers[layer] + across
    core = row_extent(args.slice_def)
    outside, inside = RAIL_BAND
    rail_bands = [(core[0] - outside, core[1], core[0] + inside, core[3]),
                  (core[2] - inside, core[1], core[2] + outside, core[3])]
    if "M2" not in layers:
        layers["M2"] = []
        order.append("M2")
    layers["M2"] = layers["M2"] + [clip(band, width, height) for band in rail_bands]
    for layer in SIDE_LAYERS:
        if layer not in layers:
            layers[layer] = []
            order.append(layer)
        layers[layer] = layers[layer] + strips

    # M4 and M6 obstructions split at NARROW_DEPTH from the side edges
    narrow = {}
    for layer in NARROW_WIDTH:
        plain, near = [], []
        for x0, y0, x1, y1 in layers.get(layer, []):
            if x0 < NARROW_DEPTH:
                near.append((x0, y0, min(x1, NARROW_DEPTH), y1))
            if x1 > width - NARROW_DEPTH:
                near.append((max(x0, width - NARROW_DEPTH), y0, x1, y1))
            middle = (max(x0, NARROW_DEPTH), y0, min(x1, width - NARROW_DEPTH), y1)
            if middle[2] > middle[0]:
                plain.append(middle)
        if layer in layers:
            layers[layer] = plain
            narrow[layer] = near

    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in layers[layer]:
            lines.append(f"     RECT  {text(x0)} {text(y0)} {text(x1)} {text(y1)} ;")
        if narrow.get(layer):
            lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {text(NARROW_WIDTH[layer])} ;")
            for x0, y0, x1, y1 in narrow[layer]:
                lines.append(f"     RECT  {text(x0)} {text(y0)} {text(x1)} {text(y1)} ;")
    result = source[:start + 1] + "\n".join(lines) + source[end:]
    open(args.output, "w").write(result)
    count = sum(len(boxes) for boxes in zones.values())
    print(f"abstract: {len(pins)} pins, {count} south and north keep-outs with {len(across)} on "
          f"{' and '.join(ACROSS_LAYERS)} each, side strips on {', '.join(SIDE_LAYERS)} at "
          + ", ".join(f"{text(x0)} {text(y0)} {text(x1)} {text(y1)}" for x0, y0, x1, y1 in strips)
          + f", {sum(len(v) for v in narrow.values())} narrow obstructions on M4 and M6 within {text(NARROW_DEPTH)} um of the sides")


if __name__ == "__main__":
    main()

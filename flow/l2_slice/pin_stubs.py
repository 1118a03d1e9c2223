#!/usr/bin/env python3
"""Side pins that carry their own stub, in the abstract that the top routes against.

Usage: pin_stubs.py KEEPOUT.lef SLICE.def OUTPUT.lef

The top reaches a west or east pin along the pin's layer (M4 or M6) and ends
its wire inside the pin. The router check joins that wire with the pin, so the
joined metal ends at the pin's inner end, and there the abstract's obstruction
began: the slice's own stub of the same net, merged by the abstract writer with
its neighbours into a rectangle a little deeper than the pin (M6 pins are
0.070 um deep, the obstruction round them 0.083 um). Its corners then lay in the
end-of-line keep-out of the joined metal, 324 times on the layout of commit
cc9c501.

So each side pin is redrawn with the slice's own metal of its net that runs on
the pin's track, from the edge to a cut depth: the first of CUTS that the stub
reaches and that has no corner of another net's shape in the keep-out of a line
end there, or else the stub's own end. Round each pin a band BAND wider than
the pin on either side, and AHEAD beyond its end, is left open; there the
exact shapes of other nets, read from the slice's routed DEF, stand as
obstructions. The rest of a strip SMAX deep along each side edge is closed on
M4 and M6. All obstructions in the strip have the design-rule width of the
minimum wire, which is what the slice has there (pin_keepout.py stops if a
wider shape lies within reach). A band's open part beside a pin is narrower
than a wire and its spacing, so no other net of the top can enter it.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from abstract_overlap import read_def, technology  # noqa: E402
from check_pin_vias import TECH_LEF  # noqa: E402

SMAX = 500
CUTS = (300, 252, 348, 204, 396, 156, 444)
AHEAD = 60
BAND = {"M4": 40, "M6": 48}
# backward, side and forward reach of a line end's keep-out, from the technology LEF's
# EOLKEEPOUT rules (0.048, 0.02425, 0.048 on M4; 0.048, 0.03225, 0.048 on M6), rounded up
KEEP = {"M4": (48, 25, 48), "M6": (48, 33, 48)}
LAYERS = ("M4", "M6")
NARROW = {"M4": "0.024", "M6": "0.032"}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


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
    if hx0 > x0:
        pieces.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
    if hx1 < x1:
        pieces.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return pieces


def minus(rects, holes):
    for hole in holes:
        kept = []
        for rect in rects:
            kept.extend(subtract(rect, hole))
        rects = kept
    return rects


def text(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def corners(box):
    return [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[2])
    source_lef, slice_def, output = sys.argv[1:]
    widths, vias, _ = technology(TECH_LEF)
    die, pins, nets, _, _ = read_def(slice_def, widths, vias)
    width = die[2] - die[0]

    def mirror(box, edge):
        return box if edge == "W" else (width - box[2], box[1], width - box[0], box[3])

    side = {}
    for name, net, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        for layer, box in shapes:
            if layer in LAYERS and (box[0] <= die[0] or box[2] >= die[2]):
                side[name] = (net, layer, box, "W" if box[0] <= die[0] else "E")
    if not side:
        sys.exit("no side pin on M4 or M6")
    near = {layer: [] for layer in LAYERS}
    for net, layer, box, _ in nets:
        if layer in LAYERS and (box[0] < SMAX or box[2] > width - SMAX):
            near[layer].append((net, box))

    stubs, bands, owner, counts = {}, {layer: [] for layer in LAYERS}, {}, {}
    for name, (net, layer, box, edge) in side.items():
        pin = mirror(box, edge)
        y0, y1 = pin[1], pin[3]
        own = [mirror(b, edge) for n, b in near[layer] if n == net]
        track = [b for b in own if b[1] <= y0 and b[3] >= y1 and b[0] <= pin[2]]
        reach = max([pin[2]] + [b[2] for b in track])
        foreign = [mirror(b, edge) for n, b in near[layer] if n != net]
        back, reach_side, forward = KEEP[layer]
        cut = None
        for depth in CUTS:
            if depth > reach:
                continue
            zone = (depth - back, y0 - reach_side, depth + forward, y1 + reach_side)
            if not any(zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3] for b in foreign for x, y in corners(b)):
                cut = depth
                break
        if cut is None:
            cut = min(reach, CUTS[0])
        counts[cut] = counts.get(cut, 0) + 1
        rects = {pin} | {clip(b, (0, y0, cut, y1)) for b in own if overlaps(b, (0, y0, cut, y1))}
        stubs[name] = (layer, sorted(mirror(r, edge) for r in rects if r[2] > r[0] and r[3] > r[1]))
        band = mirror((0, y0 - BAND[layer], min(cut + AHEAD, SMAX), y1 + BAND[layer]), edge)
        bands[layer].append(band)
        owner[layer, band] = net

    source = open(source_lef).read()
    start = source.index("\n  OBS\n")
    end = source.index("\n  END\n", start)
    blocks = []
    for line in source[start + 7:end].splitlines():
        match = re.match(r"\s+LAYER (\S+)(?: DESIGNRULEWIDTH ([\d.]+))? ;$", line)
        if match:
            blocks.append([match.group(1), match.group(2), []])
            continue
        match = re.match(r"\s+RECT\s+([-\d. ]+) ;$", line)
        if match is None or not blocks:
            sys.exit(f"unread obstruction line: {line!r}")
        blocks[-1][2].append(tuple(round(float(v) * 1000) for v in match.group(1).split()))

    strips = [(0, die[1], SMAX, die[3]), (width - SMAX, die[1], width, die[3])]
    for block in blocks:
        if block[0] in LAYERS:
            block[2] = minus(block[2], strips)
    redrawn = {}
    for layer in LAYERS:
        shapes = minus(list(strips), bands[layer])
        for net, box in near[layer]:
            for band in bands[layer]:
                if overlaps(box, band) and owner[layer, band] != net:
                    shapes.append(clip(box, band))
        redrawn[layer] = sorted(set(shapes))

    lines = ["  OBS"]
    for layer, rule_width, rects in blocks:
        lines.append(f"    LAYER {layer}" + (f" DESIGNRULEWIDTH {rule_width}" if rule_width else "") + " ;")
        lines += [f"     RECT  {text(r[0])} {text(r[1])} {text(r[2])} {text(r[3])} ;" for r in rects]
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {NARROW[layer]} ;")
        lines += [f"     RECT  {text(r[0])} {text(r[1])} {text(r[2])} {text(r[3])} ;" for r in redrawn[layer]]
    result = source[:start + 1] + "\n".join(lines) + source[end:]

    def redraw_pin(match):
        name, body = match.group(1), match.group(2)
        if name not in stubs:
            return match.group(0)
        layer, rects = stubs[name]
        shapes = f"      LAYER {layer} ;\n" + "".join(
            f"        RECT  {text(r[0])} {text(r[1])} {text(r[2])} {text(r[3])} ;\n" for r in rects)
        body, count = re.subn(r"      LAYER \S+ ;\n(?:\s+RECT[^\n]*\n?)+", lambda _: shapes, body, count=1)
        if count != 1:
            sys.exit(f"pin {name}: no port shape to redraw")
        return f"\n  PIN {name}\n{body}\n  END {name}"

    result = re.sub(r"\n  PIN (\S+)\n(.*?)\n  END \1", redraw_pin, result, flags=re.S)
    open(output, "w").write(result)
    print(f"pin stubs: {len(stubs)} side pins redrawn, cut depths (nm: pins) "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(counts.items()))
          + f"; {sum(len(v) for v in redrawn.values())} obstructions in the side strips")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""ACTIVE.LUP.1 over a whole level: every device within 30 um of a tap.

The flow's DRC deck grows the active of the n-channel devices (active that a
gate crosses, inside nselect) by 30 um with square corners and marks the grown
shapes that touch no substrate tap (active inside pselect, outside nwell).
Devices less than 60 um apart merge into one grown shape, which then needs a
single tap, so on a whole level the deck marks only groups that hold no tap at
all. This check holds each device to the rule of the design rule manual
instead, which implies the deck's: the gap between the device's active and the
nearest tap's active, the larger of its horizontal and vertical parts, must not
exceed 30 um. The p-channel devices are held to the n-well taps (active inside
nselect and nwell) by the same distance. The manual asks for a tap in the same
well, which is not checked here.

Placements come from the level's DEF, cell sizes from the LEFs and the layers
of each master from the GDS files given, the first file that holds it winning.
A block named with --block is expanded from its own DEF at each of its
placements, so devices and taps on either side of a block's edge see each
other, as they do in the flattened layout that the deck reads.
"""

import argparse
import collections
import fnmatch
import re
import sys
import time

import numpy as np

UNIT = 0.00025
NWELL, GATE, ACTIVE, NSELECT, PSELECT, BOUNDARY = (1, 0), (7, 0), (11, 0), (12, 0), (13, 0), (100, 0)
KINDS = (("n-channel", "substrate taps"), ("p-channel", "n-well taps"))
TILE = 40000
LISTED = 10


class Unread(Exception):
    pass


def um(value):
    return value * UNIT


def read_lefs(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unread(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
            if not size:
                raise Unread(f"{path}: macro {name} has no SIZE")
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                raise Unread(f"{path}: macro {name} has its origin away from its lower left corner")
            sizes.setdefault(name, tuple(round(float(value) / UNIT) for value in size.groups()))
    return sizes


def read_def(path):
    """Die box and components (name, master, x, y, orientation) in UNIT, read up to the end of the
    components."""
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*"
                         r"(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
    scale = None
    die = None
    design = None
    components = []
    expected = None
    try:
        source = open(path)
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    with source:
        inside = False
        statement = ""
        for line in source:
            if not inside:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "DESIGN":
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    factor = (1 / UNIT) / int(fields[3])
                    if factor != int(factor):
                        raise Unread(f"{path}: units of {fields[3]} a micron")
                    scale = int(factor)
                elif fields[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4 or scale is None:
                        raise Unread(f"{path}: cannot read the die area: {line.strip()}")
                    die = tuple(value * scale for value in numbers)
                elif fields[0] == "COMPONENTS":
                    expected = int(fields[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            match = pattern.match(text)
            if not match:
                raise Unread(f"{path}: cannot read component: {text}")
            name, master, status, x, y, orient = match.groups()
            if status == "UNPLACED" or x is None:
                raise Unread(f"{path}: {name} is not placed")
            components.append((name.replace("\\", ""), master, int(x) * scale, int(y) * scale, orient))
    if design is None or die is None or expected is None:
        raise Unread(f"{path}: no DESIGN, DIEAREA or COMPONENTS")
    if len(components) != expected:
        raise Unread(f"{path}: {len(components)} components read, {expected} declared")
    return design, die, components


def boxes_of(region, factor):
    """Each merged polygon of a region as its rectangles, with the polygon's number."""
    boxes, owners = [], []
    for number, polygon in enumerate(region.merged().each()):
        pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
        for piece in pieces:
            box = piece.bbox()
            boxes.append([box.left * factor, box.bottom * factor, box.right * factor, box.top * factor])
            owners.append(number)
    return np.array(boxes, dtype=np.int64).reshape(-1, 4), np.array(owners, dtype=np.int64)


class Masters:
    """Devices and taps of each master, from the first GDS file that holds it."""

    def __init__(self, paths):
        import klayout.db as db

        self.db = db
        self.layouts = []
        for path in paths:
            options = db.LoadLayoutOptions()
            options.layer_map = db.LayerMap()
            for number, layer in enumerate((NWELL, GATE, ACTIVE, NSELECT, PSELECT, BOUNDARY)):
                options.layer_map.map(db.LayerInfo(*layer), number)
            options.create_other_layers = False
            layout = db.Layout()
            try:
                layout.read(path, options)
            except RuntimeError as error:
                raise Unread(f"{path}: {error}")
            factor = layout.dbu / UNIT
            if abs(factor - round(factor)) > 1e-9:
                raise Unread(f"{path}: database unit {layout.dbu} um")
            self.layouts.append((path, layout, round(factor)))
        self.cache = {}

    def get(self, name, size):
        if name in self.cache:
            return self.cache[name]
        db = self.db
        for path, layout, factor in self.layouts:
            cell = layout.cell(name)
            if cell is None:
                continue
            region = {}
            for layer in (NWELL, GATE, ACTIVE, NSELECT, PSELECT, BOUNDARY):
                index = layout.find_layer(*layer)
                region[layer] = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
            outline = region[BOUNDARY].bbox()
            corners = (outline.left * factor, outline.bottom * factor, outline.right * factor, outline.top * factor)
            if not outline.empty() and corners != (0, 0, size[0], size[1]):
                raise Unread(f"{path}: {name} has its outline at {outline}, the LEF's size is "
                             f"{um(size[0]):g} x {um(size[1]):g} um")
            gated = region[ACTIVE].interacting(region[GATE])
            shapes = {
                ("n-channel", "device"): gated & region[NSELECT],
                ("n-channel", "tap"): (region[ACTIVE] & region[PSELECT]) - region[NWELL],
                ("p-channel", "device"): gated & region[PSELECT],
                ("p-channel", "tap"): (region[ACTIVE] & region[NSELECT]) & region[NWELL],
            }
            entry = {"gds": path, "active": not region[ACTIVE].is_empty()}
            for key, shape in shapes.items():
                entry[key] = boxes_of(shape, factor)
            self.cache[name] = entry
            return entry
        return None


def place(boxes, orient, size, x, y):
    """Boxes of a master (k x 4) at n placements: an n x k x 4 array."""
    width, height = size
    x0, y0, x1, y1 = (boxes[:, i] for i in range(4))
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "W":
        corners = (height - y1, x0, height - y0, x1)
    elif orient == "E":
        corners = (y0, width - x1, y1, width - x0)
    elif orient == "FW":
        corners = (y0, x0, y1, x1)
    elif orient == "FE":
        corners = (height - y1, width - x1, height - y0, width - x0)
    else:
        raise Unread(f"orientation {orient}")
    local = np.stack(corners, axis=1)
    shift = np.stack([x, y, x, y], axis=1)
    return local[None, :, :] + shift[:, None, :]


class Level:
    """Devices and taps of one level in its own coordinates, with the cells that own them."""

    def __init__(self):
        self.cells = []
        self.masters = []
        self.groups = []
        self.shapes = {}
        for kind, _ in KINDS:
            for role in ("device", "tap"):
                self.shapes[(kind, role)] = []

    def add(self, key, boxes, cell, device):
        self.shapes[key].append((boxes, cell, device))

    def arrays(self, key):
        parts = self.shapes[key]
        if not parts:
            return np.zeros((0, 4), np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64)
        boxes = np.concatenate([part[0] for part in parts])
        cells = np.concatenate([part[1] for part in parts])
        devices = np.concatenate([part[2] for part in parts])
        return boxes, cells, devices


def build(path, sizes, masters, blocks, drop, used, notes, depth=0):
    design, die, components = read_def(path)
    if die[:2] != (0, 0):
        raise Unread(f"{path}: die corner at ({um(die[0]):g}, {um(die[1]):g}) um")
    level = Level()
    level.design = design
    level.die = die
    kept = []
    for component in components:
        dropped = [pattern for pattern in drop if fnmatch.fnmatchcase(component[0], pattern)]
        for pattern in dropped:
            used[pattern] += 1
        if not dropped:
            kept.append(component)
    by_master = collections.defaultdict(list)
    for component in kept:
        by_master[component[1]].append(component)

    next_device = collections.Counter()
    for master, placed in sorted(by_master.items()):
        if master in blocks:
            if depth:
                raise Unread(f"{path}: block {master} inside a block")
            inner = blocks[master]
            if master not in sizes:
                raise Unread(f"no LEF size for block {master}")
            if (inner.die[2], inner.die[3]) != sizes[master]:
                raise Unread(f"{master}: die {um(inner.die[2]):g} x {um(inner.die[3]):g} um in its DEF, "
                             f"{um(sizes[master][0]):g} x {um(sizes[master][1]):g} um in its LEF")
            for name, _, x, y, orient in placed:
                base = len(level.cells)
                level.cells.extend(f"{name}/{cell}" for cell in inner.cells)
                level.masters.extend(inner.masters)
                level.groups.append((name, base, len(level.cells)))
                for key in level.shapes:
                    boxes, cells, devices = inner.arrays(key)
                    if not len(boxes):
                        continue
                    moved = place(boxes, orient, sizes[master], np.array([x]), np.array([y]))[0]
                    level.add(key, moved, cells + base, devices + next_device[key])
                    next_device[key] += int(devices.max()) + 1
            plural = "s" if len(placed) > 1 else ""
            notes.setdefault(f"block {master}",
                             f"{master}: expanded from {inner.path} at {len(placed)} placement{plural}")
            continue
        if master not in sizes:
            raise Unread(f"{path}: no LEF size for {master}")
        entry = masters.get(master, sizes[master])
        if entry is None:
            raise Unread(f"{path}: no layout of {master} in the GDS files given")
        holds = {key: entry[key] for key in level.shapes if len(entry[key][0])}
        if not entry["active"]:
            notes.setdefault(f"empty {entry['gds']}", set()).add(master)
        if not holds:
            continue
        names = [component[0] for component in placed]
        xs = np.array([component[2] for component in placed], dtype=np.int64)
        ys = np.array([component[3] for component in placed], dtype=np.int64)
        orients = np.array([component[4] for component in placed])
        base = len(level.cells)
        level.cells.extend(names)
        level.masters.extend([master] * len(names))
        for key, (boxes, owners) in holds.items():
            count = int(owners.max()) + 1
            for orient in sorted(set(orients)):
                which = np.nonzero(orients == orient)[0]
                moved = place(boxes, orient, sizes[master], xs[which], ys[which])
                cells = np.repeat(which + base, len(boxes))
                devices = (next_device[key] + which[:, None] * count + owners[None, :]).reshape(-1)
                level.add(key, moved.reshape(-1, 4), cells, devices)
            next_device[key] += count * len(placed)
    level.groups.insert(0, ("", 0, 0))
    level.path = path
    level.components = len(kept)
    return level


def nearest(devices, taps, reach):
    """Gap from each device box to the nearest tap box (the larger of its x and y parts) and that
    tap's index. Each pass looks only at the taps within its search distance of each tile of
    devices, so a gap is exact once it is within that distance; the distance doubles for the rest."""
    count = len(devices)
    best = np.full(count, np.iinfo(np.int64).max, dtype=np.int64)
    which = np.full(count, -1, dtype=np.int64)
    if not count or not len(taps):
        return best, which
    order = np.argsort(taps[:, 0], kind="stable")
    taps = taps[order]
    widest = int((taps[:, 2] - taps[:, 0]).max())
    span = max(int(taps[:, 2].max() - taps[:, 0].min()), int(taps[:, 3].max() - taps[:, 1].min()),
               int(devices[:, 2].max() - devices[:, 0].min()), int(devices[:, 3].max() - devices[:, 1].min()))
    search = reach // 2
    open_ = np.arange(count)
    while len(open_):
        boxes = devices[open_]
        centre_x = (boxes[:, 0] + boxes[:, 2]) // 2 // TILE
        centre_y = (boxes[:, 1] + boxes[:, 3]) // 2 // TILE
        key = centre_x * 1_000_003 + centre_y
        sorted_ = np.argsort(key, kind="stable")
        starts = np.flatnonzero(np.r_[True, np.diff(key[sorted_]) != 0])
        ends = np.r_[starts[1:], len(sorted_)]
        for start, end in zip(starts, ends):
            members = open_[sorted_[start:end]]
            group = devices[members]
            left = group[:, 0].min() - search
            right = group[:, 2].max() + search
            bottom = group[:, 1].min() - search
            top = group[:, 3].max() + search
            first = np.searchsorted(taps[:, 0], left - widest, "left")
            last = np.searchsorted(taps[:, 0], right, "right")
            near = taps[first:last]
            keep = (near[:, 2] >= left) & (near[:, 3] >= bottom) & (near[:, 1] <= top)
            if not keep.any():
                continue
            index = np.flatnonzero(keep) + first
            near = taps[index]
            gap_x = np.maximum(near[None, :, 0] - group[:, None, 2], group[:, None, 0] - near[None, :, 2])
            gap_y = np.maximum(near[None, :, 1] - group[:, None, 3], group[:, None, 1] - near[None, :, 3])
            gap = np.maximum(np.maximum(gap_x, gap_y), 0)
            pick = gap.argmin(axis=1)
            value = gap[np.arange(len(group)), pick]
            found = value <= search
            best[members[found]] = value[found]
            which[members[found]] = order[index[pick[found]]]
        open_ = open_[which[open_] < 0]
        if search > span:
            break
        search *= 2
    return best, which


def compare(level, path, windows):
    """Hold the model against the deck's own derivation of the same layers from a flattened GDS,
    inside each window; any area in one and not the other fails."""
    import klayout.db as db

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, layer in enumerate((NWELL, GATE, ACTIVE, NSELECT, PSELECT)):
        options.layer_map.map(db.LayerInfo(*layer), number)
    options.create_other_layers = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unread(f"{path}: {error}")
    if layout.top_cell() is None or layout.top_cell().name != level.design:
        raise Unread(f"{path}: top cell is not {level.design}")
    factor = round(layout.dbu / UNIT)
    top = layout.top_cell()
    failed = 0
    for window in windows:
        box = db.DBox(*window).to_itype(layout.dbu)
        reach = box.enlarged(round(1.0 / layout.dbu), round(1.0 / layout.dbu))
        region = {}
        for layer in (NWELL, GATE, ACTIVE, NSELECT, PSELECT):
            index = layout.find_layer(*layer)
            region[layer] = (db.Region(top.begin_shapes_rec_overlapping(index, reach)) if index is not None
                             else db.Region())
        gated = region[ACTIVE].interacting(region[GATE])
        deck = {
            ("n-channel", "device"): gated & region[NSELECT],
            ("n-channel", "tap"): (region[ACTIVE] & region[PSELECT]) - region[NWELL],
            ("p-channel", "device"): gated & region[PSELECT],
            ("p-channel", "tap"): (region[ACTIVE] & region[NSELECT]) & region[NWELL],
        }
        clip = db.Region(box)
        parts = []
        for key, derived in deck.items():
            boxes, _, _ = level.arrays(key)
            low = np.array([box.left, box.bottom]) * factor
            high = np.array([box.right, box.top]) * factor
            inside = ((boxes[:, 2] >= low[0]) & (boxes[:, 0] <= high[0]) &
                      (boxes[:, 3] >= low[1]) & (boxes[:, 1] <= high[1]))
            model = db.Region()
            for x0, y0, x1, y1 in boxes[inside] // factor:
                model.insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
            derived = derived & clip
            model = model & clip
            differ = (derived ^ model).area() * layout.dbu ** 2
            failed += differ > 0
            parts.append(f"{key[0]} {key[1]}s {derived.area() * layout.dbu ** 2:.3f} um2"
                         + (f" (differ by {differ:.3f} um2)" if differ else ""))
        print(f"  against {path} in ({', '.join(f'{value:g}' for value in window)}) um: {', '.join(parts)}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--gds", action="append", required=True, help="GDS with the masters' layers")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a block expanded from its own final DEF at each placement")
    parser.add_argument("--reach", type=float, default=30.0, help="um (ACTIVE.LUP.1: 30)")
    parser.add_argument("--drop", action="append", default=[], metavar="PATTERN",
                        help="leave out the components whose names match, in the level and its blocks")
    parser.add_argument("--against", metavar="GDS",
                        help="also derive the deck's layers from this flattened final GDS in each --window and compare")
    parser.add_argument("--window", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="window of --against, um")
    args = parser.parse_args()
    if bool(args.against) != bool(args.window):
        parser.error("--against and --window go together")

    start = time.time()
    reach = round(args.reach / UNIT)
    notes = {}
    used = collections.Counter()
    try:
        sizes = read_lefs(args.lef)
        masters = Masters(args.gds)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            if not path:
                raise Unread(f"--block {entry}: MASTER=DEF")
            blocks[master] = build(path, sizes, masters, {}, args.drop, used, notes, depth=1)
        level = build(args.def_file, sizes, masters, blocks, args.drop, used, notes)
    except Unread as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    unused = [pattern for pattern in args.drop if not used[pattern]]
    if unused:
        print(f"FAIL: --drop matches no component: {' '.join(unused)}")
        return 1
    read_time = time.time() - start

    print(f"level {level.design}: {args.def_file}, die {um(level.die[2]):.3f} x {um(level.die[3]):.3f} um, "
          f"{level.components} components, {len(level.cells)} cells with devices or taps")
    for key, text in sorted(notes.items()):
        if key.startswith("empty "):
            text = f"no active, so no devices, in {key[6:]}: {' '.join(sorted(text))}"
        print(f"  {text}")
    for pattern in args.drop:
        print(f"  left out: {used[pattern]} components matching {pattern}")

    status = 0
    for kind, taps_name in KINDS:
        boxes, cells, devices = level.arrays((kind, "device"))
        tap_boxes, tap_cells, _ = level.arrays((kind, "tap"))
        if not len(boxes) or not len(tap_boxes):
            print(f"FAIL: {kind}: {len(boxes)} device shapes, {len(tap_boxes)} {taps_name}")
            status = 1
            continue
        best, which = nearest(boxes, tap_boxes, reach)
        if (which < 0).any():
            print(f"FAIL: {kind}: {int((which < 0).sum())} device shapes found no tap")
            status = 1
            continue

        # a device is as far as the nearest of its rectangles
        count = int(devices.max()) + 1
        distance = np.full(count, np.iinfo(np.int64).max, dtype=np.int64)
        np.minimum.at(distance, devices, best)
        present = np.zeros(count, dtype=bool)
        present[devices] = True
        shape_of = np.full(count, -1, dtype=np.int64)
        closest = best == distance[devices]
        shape_of[devices[closest]] = np.flatnonzero(closest)
        checked = np.flatnonzero(present)
        tap_count = len(np.unique(tap_cells))

        def describe(device):
            shape = shape_of[device]
            box = boxes[shape]
            tap = which[shape]
            cell = cells[shape]
            tap_cell = tap_cells[tap]
            tap_box = tap_boxes[tap]
            return (f"{level.cells[cell]} ({level.masters[cell]}) at ({um((box[0] + box[2]) / 2):.3f}, "
                    f"{um((box[1] + box[3]) / 2):.3f}) um, {um(distance[device]):.3f} um from "
                    f"{level.cells[tap_cell]} at ({um((tap_box[0] + tap_box[2]) / 2):.3f}, "
                    f"{um((tap_box[1] + tap_box[3]) / 2):.3f}) um")

        farthest = checked[np.argmax(distance[checked])]
        print(f"{kind}: {len(checked)} devices in {len(np.unique(cells))} cells, {tap_count} cells with "
              f"{taps_name}; farthest: {describe(farthest)}")
        if len(level.groups) > 1:
            group_of = np.zeros(len(level.cells), dtype=np.int64)
            for number, (_, low, high) in enumerate(level.groups):
                group_of[low:high] = number
            owner = group_of[cells[shape_of[checked]]]
            for number, (name, _, _) in enumerate(level.groups):
                mine = checked[owner == number]
                label = name or f"{level.design} own cells"
                if len(mine):
                    print(f"  {label:24s} {len(mine):8d} devices, farthest {um(distance[mine].max()):7.3f} um")
                else:
                    print(f"  {label:24s}        0 devices")
        beyond = checked[distance[checked] > reach]
        if len(beyond):
            # the farthest device of each cell, farthest cells first
            beyond = beyond[np.argsort(-distance[beyond], kind="stable")]
            owners, first = np.unique(cells[shape_of[beyond]], return_index=True)
            for device in beyond[np.sort(first)][:LISTED]:
                print(f"  beyond reach: {describe(device)}")
            if len(owners) > LISTED:
                print(f"  ... and {len(owners) - LISTED} more cells")
            print(f"FAIL: {kind}: {len(beyond)} devices in {len(owners)} cells are more than {args.reach:g} um "
                  f"from every {taps_name[:-1]}")
            status = 1

    judged_time = time.time() - start - read_time
    if args.against:
        try:
            windows = [tuple(float(value) for value in window.split(",")) for window in args.window]
            if any(len(window) != 4 for window in windows):
                raise ValueError
            differ = compare(level, args.against, windows)
        except ValueError:
            print(f"FAIL: cannot read --window {' '.join(args.window)}")
            return 1
        except Unread as error:
            print(f"FAIL: cannot read the inputs: {error}")
            return 1
        if differ:
            print(f"FAIL: the cells' layers differ from those of {args.against} in {differ} places")
            status = 1
    print(f"read in {read_time:.1f} s, judged in {judged_time:.1f} s"
          + (f", compared in {time.time() - start - read_time - judged_time:.1f} s" if args.against else ""))
    if status == 0:
        print(f"PASS: ACTIVE.LUP.1 on {level.design}: every device within {args.reach:g} um of a tap")
    return status


if __name__ == "__main__":
    sys.exit(main())

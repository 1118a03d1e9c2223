#!/usr/bin/env python3
"""List the windows that sign-off's DRC deck judged in one or more runs.

Sign-off cuts the die into equal windows of about 10 um and draws a share of
them in each run. Each drawn window is written as its own GDS in the run's
drc folder, holding the routing that touches the window grown by a small
halo, with long wires and straps kept whole, and every cell that touches it,
whole too (so a wide cell can reach several um past the window).

A window is therefore placed by the cuts between routing layers that it
holds (V1 to V8, which no standard cell draws): the window's box, grown by
the halo, must touch every cut of the file. For each column and
row of the grid the script computes the halo that this would need, and takes
the one column and the one row that need at most --halo. A file for which no
column or row qualifies, or more than one, cannot be placed, and the script
fails; so does a run whose files fall on fewer windows than there are files.
The union over the given runs is reported against the die's window count, and
a map of it is printed with north at the top.
"""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

# GDS layers of the cuts V1 to V8 in the kit's layer map
CUTS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def extremes(path):
    """Largest left and bottom, smallest right and top edge over all cuts, in um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    max_left = max_bottom = -math.inf
    min_right = min_top = math.inf
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in CUTS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            max_left = max(max_left, box.left)
            max_bottom = max(max_bottom, box.bottom)
            min_right = min(min_right, box.right)
            min_top = min(min_top, box.top)
            count += 1
            shapes.next()
    if count == 0:
        raise ValueError(f"{path}: no cut between routing layers")
    return max_left, min_right, max_bottom, min_top


def fitting(count, pitch, largest_low, smallest_high, halo):
    """Grid positions whose span, grown by halo, touches every shape."""
    found = []
    for position in range(count):
        low = position * pitch
        high = low + pitch
        needed = max(low - smallest_high, largest_low - high)
        if needed <= halo:
            found.append(position)
    return found


def window_of(path, columns, rows, width, height, halo):
    max_left, min_right, max_bottom, min_top = extremes(path)
    xs = fitting(columns, width / columns, max_left, min_right, halo)
    ys = fitting(rows, height / rows, max_bottom, min_top, halo)
    if len(xs) != 1 or len(ys) != 1:
        raise ValueError(f"{path}: columns {xs} and rows {ys} fit, not one of each")
    return xs[0], ys[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--halo", type=float, default=2.0,
                        help="largest halo, um, by which a window may reach its shapes (default 2.0)")
    parser.add_argument("--json", help="write the windows of each run here")
    parser.add_argument("--map", action="store_true", help="print the union as a map")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, or JSON files that this script wrote")
    args = parser.parse_args()

    columns = math.ceil(args.width / 10)
    rows = math.ceil(args.height / 10)
    total = columns * rows
    union = set()
    record = {}
    for run in args.runs:
        if run.endswith(".json"):
            with open(run) as saved:
                data = json.load(saved)
            if (data["columns"], data["rows"]) != (columns, rows):
                print(f"FAIL: {run}: grid {data['columns']} x {data['rows']}, not {columns} x {rows}")
                return 1
            runs = {name: {tuple(w) for w in windows} for name, windows in data["runs"].items()}
        else:
            files = glob.glob(os.path.join(run, "window*.gds"))
            if not files:
                print(f"FAIL: no window files in {run}")
                return 1
            windows = set()
            for path in files:
                try:
                    windows.add(window_of(path, columns, rows, args.width, args.height, args.halo))
                except ValueError as error:
                    print(f"FAIL: {error}")
                    return 1
            if len(windows) != len(files):
                print(f"FAIL: {run}: {len(files)} files map to {len(windows)} windows")
                return 1
            runs = {run: windows}
        for name, windows in runs.items():
            union |= windows
            record[name] = sorted(windows)
            print(f"{name}: {len(windows)} windows, union {len(union)} of {total} "
                  f"({100 * len(union) / total:.1f}%)")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"columns": columns, "rows": rows, "runs": record}, out)
    if args.map:
        for row in reversed(range(rows)):
            line = "".join("#" if (column, row) in union else "." for column in range(columns))
            print(f"{row:3d}  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""List the windows that sign-off's DRC deck judged in one or more runs.

Sign-off cuts the die into equal windows of about 10 um and draws a share of
them in each run. Each window is written as its own GDS in the run's drc
folder, clipped to the window and a small halo. The window is found from the
centre of the clipped layers, and the union over the given runs is
reported against the die's window count.
"""

import argparse
import glob
import json
import math
import os
import statistics
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x = []
    centres_y = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        centres_x.append((extent.left + extent.right) / 2)
        centres_y.append((extent.bottom + extent.top) / 2)
    if not centres_x:
        raise ValueError(f"{path}: no shapes")
    # rails and macro shapes can reach past the window, so the median of the layers' centres is taken
    x = statistics.median(centres_x)
    y = statistics.median(centres_y)
    column = min(columns - 1, int(x / (width / columns)))
    row = min(rows - 1, int(y / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--json", help="write the windows of each run here")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    columns = math.ceil(args.width / 10)
    rows = math.ceil(args.height / 10)
    total = columns * rows
    union = set()
    record = {}
    for run in args.runs:
        files = glob.glob(os.path.join(run, "window*.gds"))
        if not files:
            print(f"FAIL: no window files in {run}")
            return 1
        windows = set()
        for path in files:
            windows.add(window_of(path, columns, rows, args.width, args.height))
        if len(windows) != len(files):
            print(f"FAIL: {run}: {len(files)} files map to {len(windows)} windows")
            return 1
        union |= windows
        record[run] = sorted(windows)
        print(f"{run}: {len(windows)} windows, union {len(union)} of {total} ({100 * len(union) / total:.1f}%)")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"columns": columns, "rows": rows, "runs": record}, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

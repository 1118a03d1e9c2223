#!/usr/bin/env python3
"""Write the inputs on which scripts/drc_full.py is seen to judge: two M2 wires of 72 nm,
10 nm apart (a spacing fault, which must fail on M2.S.1), and the same wires 200 nm apart
(which must pass)."""

import os
import sys

import klayout.db as db

M2 = (20, 0)


def wires(path, gap):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("drc_case")
    layer = layout.layer(*M2)
    cell.shapes(layer).insert(db.DBox(0, 0, 2.0, 0.072))
    cell.shapes(layer).insert(db.DBox(0, 0.072 + gap, 2.0, 0.144 + gap))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    wires(os.path.join(folder, "m2_spacing.gds"), 0.010)
    wires(os.path.join(folder, "m2_clean.gds"), 0.200)
    return 0


if __name__ == "__main__":
    sys.exit(main())

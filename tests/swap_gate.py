#!/usr/bin/env python3
"""Write a netlist copy in which one instance of a cell is replaced by another cell with the
same pins, as a bad input that the equivalence check must reject."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--into", default="XNOR2x2_ASAP7_75t_R")
    parser.add_argument("--instance", help="default: the first instance of the cell")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    name = re.escape(args.instance) if args.instance else r"\S+"
    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(" + name + r")(\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance of {args.cell} found")

    swapped = match.group(1) + args.into + match.group(2) + match.group(3) + match.group(4)
    with open(args.copy, "w") as handle:
        handle.write(text[:match.start()] + swapped + text[match.end():])
    print(f"{match.group(3)}: {args.cell} -> {args.into}")


if __name__ == "__main__":
    main()

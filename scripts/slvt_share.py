#!/usr/bin/python3
import argparse
import os
import re
import sys

LIMIT_PCT = 28.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([^\s(;#]+)[^;]*;(.*?)\bendmodule\b", text, flags=re.S):
        instances = {}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            if "(" not in statement:
                raise SystemExit(f"{path}: unparsed statement in {match.group(1)}: {' '.join(words[:4])}")
            instances[words[0]] = instances.get(words[0], 0) + 1
        modules[match.group(1)] = instances
    if not modules:
        raise SystemExit(f"{path}: no module found")
    return modules


# cells by threshold flavour under a module, its submodules expanded
def count(modules, name, memo):
    if name in memo:
        return memo[name]
    totals = {"R": 0, "L": 0, "SL": 0, "SRAM": 0, "physical": 0}
    blocks = {}
    for master, number in modules[name].items():
        flavour = CELL.search(master)
        if flavour and PHYSICAL.match(master):
            totals["physical"] += number
        elif flavour:
            totals[flavour.group(1)] += number
        elif master in modules:
            inner, inner_blocks = count(modules, master, memo)
            for key in totals:
                totals[key] += number * inner[key]
            for key, value in inner_blocks.items():
                blocks[key] = blocks.get(key, 0) + number * value
        else:
            blocks[master] = blocks.get(master, 0) + number
    memo[name] = (totals, blocks)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in final netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        if not os.path.exists(path):
            print(f"FAIL: missing {path}")
            return 1
        for name, instances in read_modules(path).items():
            if name in modules:
                raise SystemExit(f"{path}: module {name} defined twice")
            modules[name] = instances
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]

    memo = {}
    print("fill, tap and decap cells are left out; macros and modules without a netlist are not cells")
    print(f"{'module':<16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8} {'left out':>9}")
    shares = {}
    for name in modules:
        totals, blocks = count(modules, name, memo)
        cells = totals["R"] + totals["L"] + totals["SL"] + totals["SRAM"]
        share = 100.0 * totals["SL"] / cells if cells else float("nan")
        shares[name] = (cells, share)
        print(f"{name:<16} {cells:>8} {totals['R']:>8} {totals['L']:>8} {totals['SL']:>8} {share:>8.2f} {totals['physical']:>9}")
        if blocks:
            print(f"  {name} also holds: " + ", ".join(f"{key} x{value}" for key, value in sorted(blocks.items())))

    failed = False
    for name in tops:
        cells, share = shares[name]
        if cells == 0:
            print(f"FAIL {name}: no standard cells found")
            failed = True
        elif share > args.limit:
            print(f"FAIL {name}: SLVT {share:.2f}% of {cells} cells, limit {args.limit:g}%")
            failed = True
        else:
            print(f"PASS {name}: SLVT {share:.2f}% of {cells} cells, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placed cells of one level by kind, and the stage of the flow that inserted or removed them."""

import argparse
import collections
import re
import sys
from pathlib import Path

# The ECO stage writes no DEF, so its changes show between routing and the final layout,
# which the finishing stage writes without adding cells.
STAGES = [
    ("floorplan", "floorplan/floorplan.def"),
    ("placement", "place/placed.def"),
    ("tree", "cts/cts.def"),
    ("routing", "route/route.def"),
    ("ECO", "final/final.def"),
]

# cells that the flow's commands insert, by the names that they give
INSERTED = [
    ("clock tree buffers", re.compile(r"clkbuf_|clkload")),
    ("control-word clock buffers", re.compile(r"ctl_words_")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("input port buffers", re.compile(r"input\d+$|\w+_port_buffer\d+$")),
    ("output port buffers", re.compile(r"output\d+$")),
    ("slew and load buffers", re.compile(r"load_slew\d+$")),
    ("wire length buffers", re.compile(r"max_length\d+$")),
    ("timing buffers", re.compile(r"rebuffer\d+$|split\d+$")),
    ("logic rebuilt by timing repair", re.compile(r"remap\d+$")),
    ("tie cells", re.compile(r"tie\w*\d+$", re.IGNORECASE)),
]
CLONED = "cells cloned by timing repair"

ORDER = ["tap cells", "row end caps", "registers (synthesis)", "clock gates (synthesis)",
         "logic (synthesis)", "macros (synthesis)"] + [kind for kind, _ in INSERTED] + [CLONED, "other"]
PHYSICAL = ["fillers", "decaps"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in path.read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def read_components(path):
    components = {}
    inside = False
    declared = None
    with path.open() as layout:
        for line in layout:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[plain(match.group(1))] = match.group(2)
    if declared is None or len(components) != declared:
        fail(f"{path}: read {len(components)} components of {declared}")
    return components


def kind_of(name, master, synthesized, macros):
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("TAPCELL"):
        return "row end caps" if name.startswith("PHY_EDGE_ROW") else "tap cells"
    if name in synthesized:
        if name in macros:
            return "macros (synthesis)"
        if master.startswith("ICG"):
            return "clock gates (synthesis)"
        if master.startswith(("DFF", "SDF", "DHL", "DLL")):
            return "registers (synthesis)"
        return "logic (synthesis)"
    for kind, pattern in INSERTED:
        if pattern.match(name):
            return kind
    if re.sub(r"_\d+$", "", name) in synthesized:
        return CLONED
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="the level's build folder")
    parser.add_argument("--macros", default="l2_slice,fakeram_256x128,fakeram7_64x256",
                        help="masters that count as macros")
    args = parser.parse_args()

    netlist = args.build / "synth/synth.v"
    for path in [netlist] + [args.build / stage_file for _, stage_file in STAGES]:
        if not path.is_file():
            fail(f"missing {path}")
    synthesized = read_netlist(netlist)
    macro_masters = set(args.macros.split(","))
    macros = {name for name, master in synthesized.items() if master in macro_masters}

    stages = [(stage, read_components(args.build / stage_file)) for stage, stage_file in STAGES]
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    examples = collections.defaultdict(list)
    previous = {}
    for stage, components in stages:
        for name, master in components.items():
            if name not in previous:
                kind = kind_of(name, master, synthesized, macros)
                added[kind][stage] += 1
                if kind == "other" and len(examples[stage]) < 5:
                    examples[stage].append(name)
        for name, master in previous.items():
            if name not in components:
                removed[kind_of(name, master, synthesized, macros)][stage] += 1
        previous = components
    final = stages[-1][1]

    # synthesized cells that never reached the floorplan
    missing = [name for name in synthesized if name not in stages[0][1]]

    counts = collections.Counter(kind_of(name, master, synthesized, macros) for name, master in final.items())
    names = [stage for stage, _ in STAGES]
    print(f"placed cells of {args.build}")
    print(f"synthesized: {len(synthesized)} instances ({len(macros)} macros), "
          f"{len(missing)} of them not in the floorplan")
    print(f"{'kind':32s}{'final':>9s}" + "".join(f"{name:>16s}" for name in names))
    placed = 0
    for kind in ORDER + PHYSICAL:
        if not counts[kind] and not added[kind] and not removed[kind]:
            continue
        cells = []
        for name in names:
            plus, minus = added[kind][name], removed[kind][name]
            cells.append(f"+{plus}/-{minus}" if plus or minus else "")
        print(f"{kind:32s}{counts[kind]:9d}" + "".join(f"{cell:>16s}" for cell in cells))
        if kind not in PHYSICAL and kind != "macros (synthesis)" and kind not in ("tap cells", "row end caps"):
            placed += counts[kind]
    print(f"placed cells (taps, end caps, fillers, decaps and macros aside): {placed}")
    kept = sum(counts[kind] for kind in ORDER if kind.endswith("(synthesis)") and kind != "macros (synthesis)")
    print(f"standard cells from synthesis kept: {kept} of {len(synthesized) - len(macros)}")
    for stage, found in examples.items():
        print(f"other cells first seen at {stage}: {', '.join(found)}")


if __name__ == "__main__":
    main()

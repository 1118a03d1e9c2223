#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# targets of each level: top routing layer, pin sides by port prefix, and what is placed how
LEVELS = {
    "l2_slice": {
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": {"req_": "west", "rsp_": "east", "": "south"},
        "utilization": (53.0, 55.0),
        "chains": 8,
    },
    "sumatra_l2": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "sides": {"req_": "west", "rsp_": "east", "": "south"},
        "channel": (2.0, 12.0),
    },
}
DATA_MASTER = "fakeram_256x128"
TAG_MASTER = "fakeram7_64x256"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            self.failed += 1


def settings(path):
    values = {}
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}")
    except FileNotFoundError:
        pass
    return values


def lef_sizes():
    sizes = {}
    for lef in LEFS:
        master = None
        with open(f"{PLATFORM}/{lef}") as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wire_layers": set(),
              "supply_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif stripped.startswith("ROW "):
                    design["rows"].append(stripped.split())
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if place:
            design["components"][words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    elif section == "PINS" and words[0] == "-":
        joined = " ".join(words)
        layer = re.search(r"\+ LAYER (\w+)", joined)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
        if place:
            design["pins"][words[1]] = (layer.group(1) if layer else None, int(place.group(2)), int(place.group(3)))
    elif section == "NETS" and words[0] == "-":
        joined = " ".join(words)
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", joined))
    elif section == "SPECIALNETS":
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)))
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(v) for v in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))]
        design["blockages"].append(tuple(numbers[:4]))


def box_of(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_slice(report, design, config, level, sizes):
    dbu = design["dbu"]
    components = design["components"]
    row_boxes = []
    for row in design["rows"]:
        x, y, count_x, count_y, step_x = int(row[3]), int(row[4]), int(row[7]), int(row[9]), int(row[11])
        row_boxes.append((x, y, x + count_x * step_x, y + round(0.27 * dbu) * count_y))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # utilization of cells and macros against the core
    macros = {name: c for name, c in components.items() if c[0] in (DATA_MASTER, TAG_MASTER)}
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if c[0] in sizes and not PHYSICAL.match(c[0]) and c[0] not in (DATA_MASTER, TAG_MASTER))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    low, high = level["utilization"]
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.2f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over core {core_area:.0f} um2)")

    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    report.check("die aspect", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um")

    # memories: the data macros as facing pairs, MY then R0, the tag macro mirrored in the north-west
    data = sorted((c[1], name, c) for name, c in macros.items() if c[0] == DATA_MASTER)
    orients = [c[3] for _, _, c in data]
    wanted = ["FN", "N"] * (len(data) // 2)
    report.check("data macro pairs", len(data) == 8 and orients == wanted,
                 f"{len(data)} data macros, west to east {' '.join(orients)}, wanted {' '.join(wanted)}")
    channels = [(box_of(data[i + 1][2], sizes, dbu)[0] - box_of(data[i][2], sizes, dbu)[2]) / dbu
                for i in range(0, len(data) - 1, 2)]
    report.check("pin channels", all(c > 2.0 for c in channels), "widths " + " ".join(f"{c:.2f}" for c in channels) + " um")
    tops = {box_of(c, sizes, dbu)[3] for _, _, c in data}
    report.check("data macros north", len(tops) == 1 and core[3] - max(tops) < round(0.27 * dbu),
                 f"top edges {sorted(t / dbu for t in tops)} um, core top {core[3] / dbu:.2f} um")
    tags = [c for c in macros.values() if c[0] == TAG_MASTER]
    tag_ok = len(tags) == 1 and tags[0][3] == "FN" and box_of(tags[0], sizes, dbu)[0] - core[0] < 5 * dbu
    report.check("tag macro", tag_ok, f"{[(c[3], c[1] / dbu, c[2] / dbu) for c in tags]}, wanted FN at the west edge")

    # keep-outs: a placement blockage over every macro and its halo, and no cell inside
    halo = round(float(config.get("macro_halo", 1.08)) * dbu)
    missing = []
    intruders = []
    cell_boxes = [(name, box_of(c, sizes, dbu)) for name, c in components.items() if name not in macros]
    for name, macro in macros.items():
        box = box_of(macro, sizes, dbu)
        kept = (max(core[0], box[0] - halo), max(core[1], box[1] - halo), min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        if not any(b[0] <= kept[0] and b[1] <= kept[1] and b[2] >= kept[2] and b[3] >= kept[3] for b in design["blockages"]):
            missing.append(name)
        intruders += [cell for cell, cell_box in cell_boxes if overlaps(cell_box, kept) and not PHYSICAL.match(components[cell][0])]
    report.check("macro keep-outs", not missing and not intruders,
                 f"{len(macros) - len(missing)} of {len(macros)} halos blocked, {len(intruders)} cells inside"
                 + (f", first {intruders[0]}" if intruders else "") + (f", missing {missing[0]}" if missing else ""))

    # scan chains from scan_in[k] to scan_out[k] through every scan flop, past repeaters
    output_of = {}
    loads_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads_of[net].append((owner, pin))
            if pin in ("QN", "Q", "Y"):
                output_of[owner] = net
    repeaters = {name for name, c in components.items() if re.match(r"(BUF|INV|HB)", c[0])}
    flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    plain = [name for name, c in components.items() if re.match(r"DFFHQN|DFFHQx", c[0])]
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net

    def follow(net, depth=6):
        reached = {net}
        front = [net]
        for _ in range(depth):
            front = [output_of[owner] for current in front for owner, _ in loads_of[current]
                     if owner in repeaters and owner in output_of and output_of[owner] not in reached]
            reached.update(front)
        return reached

    chains = int(level["chains"])
    lengths = []
    ends_ok = True
    seen = set()
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        last = None
        while net:
            followers = [owner for reached in follow(net) for owner, pin in loads_of[reached]
                         if pin == "SI" and owner in flops and owner not in seen]
            if not followers:
                break
            last = followers[0]
            seen.add(last)
            length += 1
            net = output_of.get(last)
        closed = net is not None and any(("PIN", f"scan_out[{chain}]") in design["nets"][reached] for reached in follow(net))
        if not closed or (last and re.search(r"stage1", last)):
            ends_ok = False
        lengths.append(length if closed else -length)
    report.check("scan chains", len(lengths) == chains and all(n > 0 for n in lengths) and ends_ok,
                 f"{chains} wanted, lengths {lengths} (negative: not closed at scan_out)")
    report.check("scan coverage", seen == flops and not plain,
                 f"{len(seen)} of {len(flops)} scan flops on chains, {len(plain)} plain flops left")


def check_common(report, design, config, level):
    dbu = design["dbu"]
    die = design["die"]
    misplaced = []
    for name, (layer, x, y) in design["pins"].items():
        side = next(side for prefix, side in level["sides"].items() if name.startswith(prefix))
        on = {"west": x <= die[0] + dbu, "east": x >= die[2] - dbu, "south": y <= die[1] + dbu, "north": y >= die[3] - dbu}[side]
        if not on and name not in ("VDD", "VSS"):
            misplaced.append(f"{name} not {side}")
    report.check("pin sides", not misplaced and design["pins"],
                 f"{len(design['pins'])} pins" + (f", {len(misplaced)} off their side, first {misplaced[0]}" if misplaced else ""))

    top = LAYERS.index(level["top_layer"])
    supply_top = LAYERS.index(level["supply_layer"])
    layers = {layer for name, (layer, _, _) in design["pins"].items() if layer and name not in ("VDD", "VSS")}
    layers |= design["wire_layers"]
    above = sorted(layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > top)
    supply_above = sorted(layer for layer in design["supply_layers"] if layer in LAYERS and LAYERS.index(layer) > supply_top)
    wanted = config.get("signal_layers", "")
    setting_ok = not wanted or LAYERS.index(wanted.split("-")[-1]) <= top
    report.check("routing layers", not above and not supply_above and setting_ok,
                 f"signal pins and wires on {' '.join(sorted(layers, key=LAYERS.index)) or 'none'}, "
                 f"supplies on {' '.join(sorted(design['supply_layers'], key=LAYERS.index)) or 'none'}, "
                 f"signal setting {wanted or 'not set'}, limits M1-{level['top_layer']} and M1-{level['supply_layer']}")


def block_size(path, master):
    found = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                found = master
            elif words[:1] == ["SIZE"] and found:
                return float(words[1]), float(words[3])
    return None


def check_top(report, design, level, block_lef):
    dbu = design["dbu"]
    slices = {name: c for name, c in design["components"].items() if c[0] == "l2_slice"}
    turned = sorted(name for name, c in slices.items() if c[3] != "N")
    report.check("slices R0", len(slices) == 8 and not turned,
                 f"{len(slices)} slices" + (f", turned {' '.join(turned)}" if turned else ""))

    # channels between neighbouring slices, across and along the columns
    size = block_size(block_lef, "l2_slice")
    if size is None:
        report.check("channels", False, f"no l2_slice size in {block_lef}")
        return
    boxes = [box_of(c, {"l2_slice": size}, dbu) for c in slices.values()]
    gaps = []
    for a in boxes:
        for b in boxes:
            beside = a[1] < b[3] and b[1] < a[3] and b[0] >= a[2]
            above = a[0] < b[2] and b[0] < a[2] and b[1] >= a[3]
            if beside and not any(c[0] >= a[2] and c[2] <= b[0] and c[1] < a[3] and a[1] < c[3] for c in boxes):
                gaps.append((b[0] - a[2]) / dbu)
            if above and not any(c[1] >= a[3] and c[3] <= b[1] and c[0] < a[2] and a[0] < c[2] for c in boxes):
                gaps.append((b[1] - a[3]) / dbu)
    low, high = level["channel"]
    overlapping = sum(overlaps(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:])
    report.check("channels", gaps and not overlapping and all(low <= g <= high for g in gaps),
                 f"{len(gaps)} channels, widths {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um, "
                 f"limits {low} to {high} um" + (f", {overlapping} slices overlapping" if overlapping else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.tcl)")
    parser.add_argument("--block-lef", default="build/l2_slice/views/l2_slice.lef", help="the slice's abstract, for the top")
    args = parser.parse_args()
    level = LEVELS[args.level]
    config = settings(args.config or f"flow/{args.level}/config.tcl")
    design = read_def(args.def_file)
    report = Report()
    check_common(report, design, config, level)
    if args.level == "l2_slice":
        check_slice(report, design, config, level, lef_sizes())
    else:
        check_top(report, design, level, args.block_lef)
    print(f"{'FAIL' if report.failed else 'PASS'}  {args.level}: {report.failed} checks missed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

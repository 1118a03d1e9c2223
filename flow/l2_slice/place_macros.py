"""Usage: openroad -python -exit place_macros.py OUTLINE.def PLACEMENT.tcl"""

import re
import sys

from openroad import Design, Tech

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
]
DATA_MASTER = "fakeram_256x128"
TAG_MASTER = "fakeram7_64x256"
ROW = 0.27
SITE = 0.054


def settings(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    values[match.group(1)] = match.group(2)
    return values


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def spread(names, start, end):
    if not names:
        return []
    step = (end - start) / len(names)
    return [(name, start + (index + 0.5) * step) for index, name in enumerate(names)]


def main(outline, output):
    config = settings("flow/l2_slice/config.tcl")
    tech = Tech()
    for lef in LEFS:
        tech.readLef(f"{PLATFORM}/{lef}")
    design = Design(tech)
    design.readDef(outline)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    x0, y0, x1, y1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    die_x1 = die.xMax() / dbu

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    data = sorted((m for m in macros if m.getMaster().getName() == DATA_MASTER), key=lambda m: natural(m.getName()))
    tags = [m for m in macros if m.getMaster().getName() == TAG_MASTER]
    if len(data) % 2 or len(tags) != 1:
        sys.exit(f"floorplan: expected pairs of {DATA_MASTER} and one {TAG_MASTER}, found {len(data)} and {len(tags)}")
    tag = tags[0]
    data_width = data[0].getMaster().getWidth() / dbu
    data_height = data[0].getMaster().getHeight() / dbu
    tag_width = tag.getMaster().getWidth() / dbu
    tag_height = tag.getMaster().getHeight() / dbu
    lines = []

    # tag memory in the north-west corner, mirrored so that its pins face east onto the compare column
    tag_x = x0
    tag_y = y0 + int((y1 - y0 - tag_height) / ROW) * ROW
    lines.append(f"place_macro -macro_name {{{tag.getName()}}} -location {{{tag_x:.3f} {tag_y:.3f}}} -orientation MY")

    # Data memories against the north edge as facing pairs: the even way mirrored, the odd way
    # upright, so that both pin edges open onto one channel between them.
    pairs = len(data) // 2
    data_y = y0 + int((y1 - y0 - data_height) / ROW) * ROW
    channel = snap(config["channel_width"], 0, SITE)
    gap = snap(config["pair_gap"], 0, SITE)
    start = snap(tag_x + tag_width + config["compare_column"], x0, SITE)
    if start + pairs * (2 * data_width + channel) + (pairs - 1) * gap > x1:
        sys.exit("floorplan: the memory row does not fit east of the compare column")
    for pair in range(pairs):
        left = start + pair * (2 * data_width + channel + gap)
        right = left + data_width + channel
        even, odd = data[2 * pair], data[2 * pair + 1]
        lines.append(f"place_macro -macro_name {{{even.getName()}}} -location {{{left:.3f} {data_y:.3f}}} -orientation MY")
        lines.append(f"place_macro -macro_name {{{odd.getName()}}} -location {{{right:.3f} {data_y:.3f}}} -orientation R0")

        # the mouth of the channel carries its beats south, so global placement leaves it free
        lines.append(f"block_channel_mouth {{{even.getName()}}} {{{odd.getName()}}}")

    # halos: no cells right against a memory
    for macro in [tag] + data:
        lines.append(f"block_halo {{{macro.getName()}}}")

    # pins: requests west below the tag memory, responses east below the memory row, the rest south
    ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural)
    side_layers = config["pin_layers_side"].strip("{}").split()
    south_layer = config["pin_layer_south"]
    west = [name for name in ports if name.startswith("req_")]
    east = [name for name in ports if name.startswith("rsp_")]
    south = [name for name in ports if name not in west and name not in east]
    for index, (name, y) in enumerate(spread(west, y0 + 2, tag_y - config["macro_halo"] - 2)):
        lines.append(place_pin(name, side_layers[index % 2], 0.0, y))
    for index, (name, y) in enumerate(spread(east, y0 + 2, data_y - config["macro_halo"] - 2)):
        lines.append(place_pin(name, side_layers[index % 2], die_x1, y))

    # Scan ports sit at the foot of their chain's strip (the chains are cut from west to east).
    # Controls lie west, status east, and clock and reset in the middle, in one ordered row.
    chains = int(config["scan_chains"])
    strip = (x1 - x0) / chains
    wanted = {}
    controls = [name for name in south if name.startswith("ctl_")]
    status = [name for name in south if name.startswith("sts_")]
    for name, x in spread(controls, x0, x0 + 0.45 * (x1 - x0)):
        wanted[name] = x
    for name, x in spread(status, x0 + 0.55 * (x1 - x0), x1):
        wanted[name] = x
    for name in south:
        match = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if match:
            wanted[name] = x0 + (int(match.group(2)) + (0.4 if match.group(1) == "in" else 0.6)) * strip
        elif name not in wanted:
            wanted[name] = (x0 + x1) / 2
    ordered = sorted(wanted, key=wanted.get)
    for name, (_, slot) in zip(ordered, spread(ordered, x0 + 1, x1 - 1)):
        lines.append(place_pin(name, south_layer, slot, 0.0))

    with open(output, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


def place_pin(name, layer, x, y):
    return f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

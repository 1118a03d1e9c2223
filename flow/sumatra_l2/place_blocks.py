import math
import os
import re

import odb
from openroad import Design, Tech

platform = "/opt/orfs/flow/platforms/asap7"
build = os.environ["BUILD_DIR"]

# plan settings, shared with the Tcl stages
config = {}
with open("flow/sumatra_l2/config.tcl") as settings:
    for line in settings:
        match = re.match(r"set (\w+) (\S+)", line)
        if match:
            config[match.group(1)] = match.group(2)

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavor in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
tech.readLef(os.environ["SLICE_ABSTRACT"])

design = Design(tech)
design.readVerilog(os.environ["TOP_NETLIST"])
design.link("sumatra_l2")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# slices and their size
slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
slices.sort(key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
assert len(slices) == 8, f"expected 8 slice partitions, found {len(slices)}"
master = slices[0].getMaster()
slice_width = master.getWidth()
slice_height = master.getHeight()

site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == "asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()

# channels: the widest whole number of sites or rows that stays within 12 um
channel_max = um(float(config["channel_max"]))
pitch_x = (slice_width + channel_max) // site_width * site_width
pitch_y = (slice_height + channel_max) // row_height * row_height
channel_x = pitch_x - slice_width
channel_y = pitch_y - slice_height

# bands, rounded to the row grid from the core edge
margin_x = 10 * site_width
margin_y = 2 * row_height


def band(value, step, margin):
    return margin + math.ceil((um(value) - margin) / step) * step


west_band = band(float(config["west_band"]), site_width, margin_x)
east_band = band(float(config["east_band"]), site_width, margin_x)
south_band = band(float(config["south_band"]), row_height, margin_y)

east_edge = west_band + pitch_x + slice_width
die_width = east_edge + east_band
north_edge = south_band + 3 * pitch_y + slice_height
die_height = north_edge + channel_y

design.evalTclString(
    "initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width / dbu} {die_height / dbu}}}"
    f" -core_area {{{margin_x / dbu} {margin_y / dbu}"
    f" {(die_width - margin_x) / dbu} {(die_height - margin_y) / dbu}}}"
)

# two columns of four: slices 0 to 3 west, rising northward, and 4 to 7 east, falling southward
# The top's crossing registers make slices 0 to 3 the west column. The scan chains run through the
# slices in number order, so the east column counts down to end beside the south pins.
# The slice's pins lie on its own tracks, which start at its origin with the offsets of the
# top's, so each origin goes to the nearest multiple of its pin layers' pitches. Off those
# tracks the router found no access to about half of the pins.
pitches = {"HORIZONTAL": [], "VERTICAL": []}
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer.getType() == "ROUTING":
                pitches[layer.getDirection()].append(layer.getPitch())
grid_x = math.lcm(*set(pitches["VERTICAL"]))
grid_y = math.lcm(*set(pitches["HORIZONTAL"]))

for number, inst in enumerate(slices):
    column = number // 4
    row = number % 4 if column == 0 else 3 - number % 4
    x = west_band + column * pitch_x
    y = south_band + row * pitch_y
    inst.setOrient("R0")
    inst.setLocation(round(x / grid_x) * grid_x, round(y / grid_y) * grid_y)
    inst.setPlacementStatus("FIRM")

odb.write_def(block, f"{build}/floorplan/blocks.def")

# sizes as placed
xs = sorted({inst.getLocation()[0] for inst in slices})
ys = sorted({inst.getLocation()[1] for inst in slices})
with open(f"{build}/floorplan/blocks.rpt", "w") as report:
    report.write(f"die {die_width / dbu:.3f} x {die_height / dbu:.3f} um\n")
    report.write(f"slice {slice_width / dbu:.3f} x {slice_height / dbu:.3f} um\n")
    report.write(f"slice origins on a {grid_x / dbu:.3f} x {grid_y / dbu:.3f} um grid\n")
    report.write(f"centre channel {(xs[1] - xs[0] - slice_width) / dbu:.3f} um\n")
    rows = [(upper - lower - slice_height) / dbu for lower, upper in zip(ys, ys[1:])]
    report.write("row channels " + " ".join(f"{row:.3f}" for row in rows) + " um\n")
    report.write(f"north channel {(die_height - ys[-1] - slice_height) / dbu:.3f} um\n")
    report.write(f"west band {xs[0] / dbu:.3f} um\n")
    report.write(f"east band {(die_width - xs[-1] - slice_width) / dbu:.3f} um\n")
    report.write(f"south band {ys[0] / dbu:.3f} um\n")
    for inst in slices:
        x, y = inst.getLocation()
        report.write(f"{inst.getName()} {x / dbu:.3f} {y / dbu:.3f} {inst.getOrient()}\n")

import os
import sys

import pya

platform = "/opt/orfs/flow/platforms/asap7"
def_file = os.path.abspath(def_path)
gds_file = os.path.abspath(gds_path)
top_name = "sumatra_l2"
slice_name = "l2_slice"

# LEF files by absolute path, because the technology file names them relative to the
# folder it was written in and a DEF streamed from elsewhere would lose its vias
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    os.path.abspath(slice_lef),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell masters and the slice keep only their names, then take their drawn layers
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

# The slice's GDS carries the same library cells, streamed from the same files, so its copies
# replace the top's rather than doubling every shape.
slice_options = pya.LoadLayoutOptions()
slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(os.path.abspath(slice_gds), slice_options)
if layout.cell(slice_name).is_empty():
    print(f"stream: {slice_name} has no layout after reading {slice_gds}")
    sys.exit(1)

# The kit ships no layout of the memories inside the slices, so they stay empty cells,
# which the checks treat as black boxes. Any other empty cell is a fault.
missing = []
for index in top.called_cells():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("fakeram"):
        missing.append(child.name)
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# the design's own tree alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(gds_file)
print(f"stream: wrote {gds_file}, {result.cells()} cells")

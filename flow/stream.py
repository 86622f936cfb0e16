# GDS from the routed DEF and the cells' own layouts
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
design = os.environ["DESIGN"]
out_dir = os.environ["OUT_DIR"]
lefs = [os.path.abspath(name) for name in os.environ["STREAM_LEFS"].split()]
layouts = [os.path.abspath(name) for name in os.environ["STREAM_GDS"].split()]

# Read the DEF with absolute LEF paths, because relative ones count from the DEF's folder and a
# missing LEF loses vias and the size of a macro, which turns an R180 instance about the wrong point
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
missing = [name for name in lefs + layouts if not os.path.exists(name)]
if missing:
    print("stream: missing " + " ".join(missing))
    sys.exit(1)
layout = pya.Layout()
layout.read(os.path.join(out_dir, "final.def"), options)
top_index = layout.cell(design).cell_index()
print(f"stream: read {design} with {len(lefs)} LEF files")

# Empty the cells' abstracts, then load their layouts.
# Read each layout without adding to a cell that an earlier one filled, because a macro's GDS brings the
# standard cells and vias again, and their shapes would be doubled. An emptied abstract is a ghost cell,
# which the reader fills.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in layouts:
    layout.read(name, reader)
    print(f"stream: merged {name}")

# Keep only the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(top_index))

# Stop on a cell without layout; the SRAMs' bit-cell kit cells are empty by design
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    print("stream: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

result.write(os.path.join(out_dir, "final.gds"))
print(f"stream: wrote {out_dir}/final.gds with {result.cells()} cells")

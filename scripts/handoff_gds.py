# Assembled GDS check
import os
import sys

import pya

top_gds = os.environ["HANDOFF_TOP_GDS"]
slice_gds = os.environ["HANDOFF_SLICE_GDS"]
sram_gds = os.environ["HANDOFF_SRAM_GDS"]
top_name = os.environ.get("HANDOFF_TOP", "jaluit_eq")
slice_name = os.environ.get("HANDOFF_SLICE", "tap_slice")
sram_name = os.environ.get("HANDOFF_SRAM", "RM_IHPSG13_2P_256x32_c2_bm_bist")
slices_expected = int(os.environ.get("HANDOFF_SLICES", "4"))
srams_per_slice = int(os.environ.get("HANDOFF_SRAMS_PER_SLICE", "2"))
failures = []


def read(name):
    if not os.path.isfile(name) or os.path.getsize(name) == 0:
        print(f"handoff: missing or empty {name}")
        print("handoff: FAIL")
        sys.exit(1)
    layout = pya.Layout()
    layout.read(name)
    return layout


def placements(layout, parent, child):
    # Count the placements of child under parent, array members included
    if not layout.has_cell(parent) or not layout.has_cell(child):
        return 0
    target = layout.cell(child).cell_index()
    count = 0
    for instance in layout.cell(parent).each_inst():
        if instance.cell_index == target:
            count += instance.size()
    return count


def signature(layout, name):
    # Describe a cell by its extent and the cells and shapes of its tree
    cell = layout.cell(name)
    shapes = 0
    for index in cell.called_cells() + [cell.cell_index()]:
        called = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes += called.shapes(layer).size()
    return (str(cell.dbbox()), len(cell.called_cells()), shapes)


top = read(top_gds)
slice_layout = read(slice_gds)
sram_layout = read(sram_gds)

# Check the top cell and the placements of slices and SRAMs
names = [cell.name for cell in top.top_cells()]
print(f"handoff: {top_gds} has top cells {' '.join(names)}")
if names != [top_name]:
    failures.append(f"top cells are {names}, expected only {top_name}")
slices = placements(top, top_name, slice_name)
srams = placements(top, slice_name, sram_name)
print(f"handoff: {slices} placements of {slice_name}, {srams} of {sram_name} in each, "
      f"{slices * srams} SRAMs in all")
if slices != slices_expected:
    failures.append(f"{slices} placements of {slice_name}, expected {slices_expected}")
if srams != srams_per_slice:
    failures.append(f"{srams} placements of {sram_name} in {slice_name}, expected {srams_per_slice}")

# Compare the merged slice and SRAM with their own layouts
for name, layout, source in ((slice_name, slice_layout, slice_gds), (sram_name, sram_layout, sram_gds)):
    if not top.has_cell(name) or not layout.has_cell(name):
        failures.append(f"{name} is missing from {top_gds} or {source}")
        continue
    merged = signature(top, name)
    own = signature(layout, name)
    print(f"handoff: {name} in the top: extent {merged[0]}, {merged[1]} cells, {merged[2]} shapes")
    if merged[2] == 0:
        failures.append(f"{name} has no shapes in {top_gds}")
    if merged != own:
        failures.append(f"{name} in {top_gds} differs from {source}: {merged} against {own}")

for failure in failures:
    print(f"handoff: {failure}")
print("handoff: FAIL" if failures else "handoff: GDS PASS")
sys.exit(1 if failures else 0)

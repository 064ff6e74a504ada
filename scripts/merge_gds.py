# GDS merge of a routed level

import re
import sys

import pya

final_dir = f"{build_dir}/final"
def_file = f"{final_dir}/{design}.def"
gds_file = f"{final_dir}/{design}.gds"

# Inputs that the final stage lists: the kit's technology file, LEF views, cell layouts
# and the masters that may stay empty
tech_file = None
lef_files = []
cell_files = []
empty_pattern = None
with open(f"{final_dir}/{design}.gds_inputs") as inputs:
    for number, line in enumerate(inputs, 1):
        kind, _, value = line.strip().partition(" ")
        if kind == "tech":
            tech_file = value
        elif kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            cell_files.append(value)
        elif kind == "empty":
            empty_pattern = re.compile(value)
        else:
            sys.exit(f"merge_gds: line {number} of the inputs is not understood: {line.strip()}")
if tech_file is None or empty_pattern is None or not lef_files or not cell_files:
    sys.exit("merge_gds: the inputs name no technology file, LEF, cell layout or empty masters")
print(f"merge_gds: {design} from {def_file}, {len(lef_files)} LEF files, {len(cell_files)} cell layouts")

# Read the DEF with the kit's layer map, each master as an empty cell to be filled
# LEF paths are given whole, since the technology file's own ones count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"merge_gds: the DEF's top cell is not {design}")
print(f"merge_gds: read {def_file}, {layout.cells()} cells, database unit {layout.dbu} um")

# Fill the masters from the cell layouts
# A cell of the same name is overwritten, so the kit's cells and a block's own layout take
# the place of their empty masters, and a block's copies of the kit's cells fall together.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, cell_options)
    print(f"merge_gds: read {path}")

# Drop the cell layouts' cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every master used has a layout, but the SRAMs, which stay empty cells
missing = []
kept_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_ghost_cell() and not cell.is_empty():
        continue
    if empty_pattern.fullmatch(cell.name):
        cell.ghost_cell = False
        kept_empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: {len(missing)} masters have no layout: {' '.join(sorted(missing)[:10])}")
print(f"merge_gds: kept empty {' '.join(sorted(kept_empty)) or 'none'}")

# Write the merged layout
layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, {len(list(top.called_cells()))} cells under {design}")

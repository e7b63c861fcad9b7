# ------------------------------------------------------------------
# merge_gds.py  routed DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------
# Runs in klayout -zz. GDS_TECH names the kit's technology file,
# GDS_DEF the routed DEF, GDS_LEFS the technology and cell LEFs,
# GDS_CELLS the cell layouts, GDS_EMPTY a pattern of macros that have
# no layout, GDS_TOP the top cell and GDS_OUT the merged file.

import os
import re
import sys

import pya

tech_file = os.environ["GDS_TECH"]
def_file = os.environ["GDS_DEF"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
empty_allowed = re.compile(os.environ.get("GDS_EMPTY", "^$"))
top_name = os.environ["GDS_TOP"]
out_file = os.environ["GDS_OUT"]

# The technology file names its LEFs relative to the DEF's folder, so
# the LEFs are given here by absolute path, and no LEF beside the DEF
# is read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top_name}")

# Cells drawn from their LEF views are emptied and filled again from
# the layouts. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_files:
    layout.read(name)

# Only the design's own hierarchy goes into the output.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, no GDS written")

merged.write(out_file)
print(f"merge_gds: wrote {out_file} with {merged.cells()} cells")

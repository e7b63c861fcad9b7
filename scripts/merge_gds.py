# ------------------------------------------------------------------
# merge_gds.py  routed DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------
# Runs in klayout -zz. GDS_TECH names the kit's technology file,
# GDS_DEF the routed DEF, GDS_LEFS the technology, cell and macro LEFs,
# GDS_CELLS the layouts (the kit's cells first, then any hardened
# block's), GDS_EMPTY a pattern of macros that have no layout, GDS_TOP
# the top cell and GDS_OUT the merged file.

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
# is read. Every macro is taken from its layout, not drawn from its LEF.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top_name}")

# A hardened block's layout holds kit cells too. The first layout of a
# name wins, so the kit's files come first and later copies are skipped.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in cell_files:
    layout.read(name, merge)

# Every cell of the design's tree needs a layout, unless GDS_EMPTY
# names it.
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or (cell.child_cells() == 0 and cell.bbox().empty()):
        if not empty_allowed.search(cell.name):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} cells without layout, no GDS written")

# Only the design's own tree goes into the output.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"merge_gds: wrote {out_file} with {len(top.called_cells()) + 1} cells")

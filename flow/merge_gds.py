import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
# The cells come in empty, under their LEF names, and their own GDS fills them below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds_file in gds_files.split():
    layout.read(gds_file, cell_options)

# every cell that the design places must now have a layout, unless it may stay empty
allowed = re.compile(allow_empty)
missing = []
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not allowed.fullmatch(name):
        missing.append(name)
if missing:
    print("merge_gds: no layout for " + " ".join(missing))
    sys.exit(1)

# cells that the design does not place are dropped with the rest of the libraries
for cell in list(layout.each_top_cell()):
    if cell != top.cell_index():
        layout.prune_cell(cell, -1)

layout.write(out_file)
print("merge_gds: wrote %s, top cell %s, %d cells placed" % (out_file, top.name, top.child_instances()))

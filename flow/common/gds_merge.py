# Streams a routed DEF to GDS with the cells' own layouts (klayout -zz -r, with -rd
# design_def, lyt, lefs, gds, allow_empty, out). A macro without a layout stays an empty
# cell of its name, a black box whose pins and obstructions come from its LEF.
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, and a via it can't
# resolve is dropped with a warning only
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.path.abspath(design_def), options)
top = layout.top_cell()

# Keep the vias that the DEF reader drew; the cells' contents come from their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print("gds_merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the design and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"gds_merge: wrote {out} with top cell {top.name}")

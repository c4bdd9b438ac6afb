# GDS of a routed level: its DEF with the layouts of the cells and the hardened blocks
#
# klayout -zz -r flow/top/gds.py -rd design=NAME -rd def_file=DEF -rd lyt=LYT -rd lefs="LEF ..."
#   -rd layouts="GDS ..." -rd out_file=GDS

import os

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
used = {layout.cell(index).name for index in layout.top_cell().called_cells()}

# Layouts replace the LEF views of the cells and blocks of the same name. A hardened
# block's GDS holds the via cells of its own DEF, which the grid generator names by
# layers, cuts and pitch alone, so one may share its name with a via of this level
# and differ in shape: the partition's VIA56_3_2_66_58 has a 0.23 um tall M6 plate
# where the top's has 0.206 um, and overwriting the top's with it pushed the M6
# plates of eight cut arrays 11 nm out of an M6 strap (M6 may not bend). The
# block's via cells therefore take its file's name as a suffix before the merge.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
design_vias = {name for name in used if name.startswith("VIA")}
found = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    clashes = [cell for cell in library.each_cell() if cell.name in design_vias]
    if not clashes:
        layout.read(path, replace)
        continue
    tag = os.path.splitext(os.path.basename(path))[0]
    for cell in clashes:
        cell.name = f"{cell.name}_{tag}"
    renamed = f"{out_file}.{tag}.gds"
    library.write(renamed)
    layout.read(renamed, replace)
    os.remove(renamed)
    print(f"gds: {len(clashes)} via cells of {tag} renamed apart from this level's")

# Library cells that the design does not use go again
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

missing = sorted(name for name in used if name not in found and not name.startswith("VIA"))
for name in missing:
    print(f"gds: no layout for {name}, its LEF view stands")
layout.write(out_file)
print(f"gds: wrote {out_file} with {len(used)} cells under {design}")

# GDS of a routed level: its DEF with the layouts of the cells and the hardened blocks
#
# klayout -zz -r flow/top/gds.py -rd design=NAME -rd def_file=DEF -rd lyt=LYT -rd lefs="LEF ..."
#   -rd layouts="GDS ..." -rd out_file=GDS

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
used = {layout.cell(index).name for index in layout.top_cell().called_cells()}

# Layouts replace the LEF views of the cells and blocks of the same name
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
found = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, replace)

# Library cells that the design does not use go again
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

missing = sorted(name for name in used if name not in found and not name.startswith("VIA"))
for name in missing:
    print(f"gds: no layout for {name}, its LEF view stands")
layout.write(out_file)
print(f"gds: wrote {out_file} with {len(used)} cells under {design}")

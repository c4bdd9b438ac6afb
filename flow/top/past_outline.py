# Shapes of a hardened block's GDS that stand past its outline, by LEF layer
#
# klayout -zz -r flow/top/past_outline.py -rd gds=GDS -rd lef=ABSTRACT -rd lyt=LYT -rd out_file=JSON

import json
import re

import pya

# LEF layer names of the metal and cut layers, from the kit's LEF/DEF layer map
map_text = open(lyt).read()
names = {}
for name, layer, datatype in re.findall(r"'([MV]\d) : (\d+)/(\d+)'", map_text):
    names[(int(layer), int(datatype))] = name
if not names:
    raise SystemExit(f"past_outline: no metal or cut layers in the layer map of {lyt}")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Outline from the abstract's SIZE
abstract = open(lef).read()
found = re.search(rf"^MACRO {top.name}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract, re.M | re.S)
if not found:
    raise SystemExit(f"past_outline: {lef} has no SIZE for {top.name}")
width, height = float(found.group(1)), float(found.group(2))
outline = pya.Region(pya.DBox(0, 0, width, height).to_itype(dbu))

# Only shapes that reach into a 1 um frame around the outline are read
frame = [pya.DBox(-1, -1, width + 1, 0), pya.DBox(-1, height, width + 1, height + 1),
         pya.DBox(-1, -1, 0, height + 1), pya.DBox(width, -1, width + 1, height + 1)]

past = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype))
    if name is None:
        continue
    region = pya.Region()
    for box in frame:
        region.insert(top.begin_shapes_rec_overlapping(index, box.to_itype(dbu)))
    region.merge()
    outside = region - outline
    if outside.is_empty():
        continue

    # Rectangles, since LEF obstructions here are rectangles
    boxes = []
    for polygon in outside.decompose_trapezoids_to_region().each():
        if not polygon.is_box():
            raise SystemExit(f"past_outline: a {name} shape past the outline is not rectilinear")
        box = polygon.bbox().to_dtype(dbu)
        boxes.append([round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)])
    past[name] = sorted(boxes)

with open(out_file, "w") as handle:
    json.dump({"gds": gds.split("/")[-1], "outline_um": [width, height], "layers": past}, handle, indent=1)
summary = ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(past.items()))
print(f"past_outline: {top.name} has shapes past its outline on {summary or 'no layer'}")

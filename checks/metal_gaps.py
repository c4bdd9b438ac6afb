# Gaps on M1 to M3 below the kit's least spacing, at every edge, over the whole layout
#
# klayout -zz -r checks/metal_gaps.py -rd gds=GDS -rd report=TXT [-rd threads=N]
#
# The design rule manual's M1-M3 spacing rules (S.1 to S.6) ask for 18 nm or more between
# any two edges, whatever their lengths. The flow's deck drops each M1.S.1 to M3.S.1 marker
# that touches an edge of 36 nm or less, and its rules for short edges drop theirs where a
# long edge touches, so a gap at a wire's end or a via pad can go unreported. Here every
# pair of edges closer than 18 nm is a fault, measured corner to corner as well.

import sys
import time

import pya

LAYERS = [("M1", 19, 0), ("M2", 20, 0), ("M3", 30, 0)]
LEAST_SPACING_NM = 18
SHOWN = 20

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", "4"))
limit = int(round(LEAST_SPACING_NM * 1e-3 / dbu))

lines = [f"gaps: {gds}, cell {top.name}, gaps under {LEAST_SPACING_NM} nm on "
         f"{', '.join(name for name, _, _ in LAYERS)}, whole layout"]
faults = 0
for name, number, datatype in LAYERS:
    index = layout.find_layer(number, datatype)
    if index is None:
        lines.append(f"gaps: {name} ({number}/{datatype}) is not in the layout")
        faults += 1
        continue
    start = time.time()
    region = pya.Region(top.begin_shapes_rec(index), store)
    if region.is_empty():
        lines.append(f"gaps: {name} ({number}/{datatype}) holds no shape")
        faults += 1
        continue

    # Euclidean measure, so that corners and ends count too. A gap is found from both
    # of its sides, so pairs that touch make one place, with the least distance.
    pairs = region.space_check(limit, False, pya.Metrics.Euclidian).flatten()
    markers = pairs.polygons(1).merged()
    boxes = sorted((marker.bbox() for marker in markers.each()), key=lambda box: (box.left, box.bottom))
    places = []
    for box in boxes[:SHOWN]:
        gap = min(pair.distance() for pair in pairs.each() if box.contains(pair.bbox().center()))
        places.append((box.center().x * dbu, box.center().y * dbu, gap * dbu * 1000))
    lines.append(f"gaps: {name} {len(boxes)} places under {LEAST_SPACING_NM} nm "
                 f"({time.time() - start:.0f} s)")
    for x, y, gap in places:
        lines.append(f"gaps:   {name} at ({x:.3f}, {y:.3f}) um, {gap:.1f} nm")
    faults += len(boxes)

lines.append(f"gaps: {'pass' if faults == 0 else 'FAIL'}, {faults} faults")
text = "\n".join(lines) + "\n"
with open(report, "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(0 if faults == 0 else 1)

# Hand-off copy of the merged GDS, with every pin shape also on its drawing layer
#   python3 flow/handoff_gds.py MERGED_GDS OUTPUT_GDS TOP
import shutil
import sys

import klayout.db as db

PIN_LAYERS = range(67, 73)  # li1 to met5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

if len(sys.argv) != 4:
    sys.exit("usage: handoff_gds.py MERGED_GDS OUTPUT_GDS TOP")
merged, output, top = sys.argv[1:]

layout = db.Layout()
layout.read(merged)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"handoff_gds: {merged} has no cell {top}")

# Pin shapes not yet covered on datatype 20
# A top routed to the block reads only the drawing layer, so a wire can stop short of a pin that has
# its shape on datatype 16 alone. The merge copies them already; anything still uncovered is added here.
pins = 0
added = 0
for number in PIN_LAYERS:
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if pin_index is None:
        continue
    pin_region = db.Region(top_cell.shapes(pin_index))
    pins += pin_region.count()
    drawing_index = layout.layer(number, DRAWING_DATATYPE)
    missing = pin_region - db.Region(top_cell.shapes(drawing_index))
    if not missing.is_empty():
        top_cell.shapes(drawing_index).insert(missing)
        added += missing.count()

if pins == 0:
    sys.exit(f"handoff_gds: {merged} has no pin shapes in {top}")

if added:
    layout.write(output)
else:
    shutil.copyfile(merged, output)
print(f"handoff_gds: {pins} pin shapes in {top}, {added} added on datatype {DRAWING_DATATYPE}, written to {output}")

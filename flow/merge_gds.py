# GDS of the routed block: the DEF streamed with the kit's cell layouts and the SRAM layouts
#   klayout -zz -r flow/merge_gds.py -rd design_def=DEF -rd output_gds=GDS -rd top=NAME -rd lefs="..." -rd layouts="..."
import os
import sys
import pya


# KLayout drops the message of sys.exit and returns 0 for it, so a failure prints first and exits with 1.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


for name in ("design_def", "output_gds", "top", "lefs", "layouts", "layer_map"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

lef_files = lefs.split()
cell_layouts = layouts.split()
for path in lef_files + cell_layouts + [design_def, layer_map]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# Technology file beside the DEF
# KLayout resolves a technology's LEF paths from the DEF's folder, and a DEF streamed with LEF paths
# that don't resolve loses its vias with a warning only, so every path here is absolute.
technology_file = os.path.join(os.path.dirname(os.path.abspath(output_gds)), top + ".lyt")
lef_entries = "\n".join(f"   <lef-files>{os.path.abspath(path)}</lef-files>" for path in lef_files)
with open(technology_file, "w") as stream:
    stream.write(f"""<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>{top}</name>
 <dbu>0.001</dbu>
 <reader-options>
  <lefdef>
   <read-all-layers>true</read-all-layers>
   <dbu>0.001</dbu>
   <map-file>{os.path.abspath(layer_map)}</map-file>
   <produce-via-geometry>true</produce-via-geometry>
   <produce-pins>true</produce-pins>
   <produce-obstructions>false</produce-obstructions>
   <produce-blockages>false</produce-blockages>
   <produce-cell-outlines>false</produce-cell-outlines>
   <produce-placement-blockages>false</produce-placement-blockages>
   <produce-regions>false</produce-regions>
   <produce-labels>true</produce-labels>
   <produce-routing>true</produce-routing>
{lef_entries}
  </lefdef>
 </reader-options>
</technology>
""")

technology = pya.Technology()
technology.load(technology_file)
layout = pya.Layout()
layout.read(design_def, technology.load_layout_options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{design_def} has no top cell {top}")

# Cell layouts
# The DEF reader leaves each cell of the LEFs as its abstract; those shapes go, and the GDS cells of
# the same name take their place. Via cells stay as the reader made them.
macros = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
abstracts = [cell.name for cell in layout.each_cell() if cell.name in macros]
for name in abstracts:
    layout.cell(name).clear()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, options)
empty = [name for name in abstracts if layout.cell(name).is_empty()]
if empty:
    fail(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# Pins
# The DEF's pins come out on datatype 16 only; a copy on datatype 20, the drawing layer, keeps the wires
# of the level above from stopping short of them.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top_cell.shapes(layer_index)
    copied += shapes.size()
    top_cell.shapes(drawing).insert(shapes)

# Top cell only, with the cells it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(output_gds)
print(f"merge_gds: {top} with {len(abstracts)} cells from {len(cell_layouts)} layouts, {copied} pin shapes copied, written to {output_gds}")

# Bad case for the hand-off check: faults put into a copy of the views
#   python3 tests/cases/handoff_bad/corrupt.py VIEW_DIR TOP
import os
import shutil
import sys

import klayout.db as db

views, top = sys.argv[1:]


def path(suffix):
    return os.path.join(views, top + suffix)


def edit(suffix, old, new, what):
    with open(path(suffix)) as stream:
        text = stream.read()
    if old not in text:
        sys.exit(f"corrupt: '{old}' not found in {top}{suffix}")
    with open(path(suffix), "w") as stream:
        stream.write(text.replace(old, new, 1))
    print(f"corrupt: {top}{suffix}: {what}")


# LEF: a renamed pin, a pin that turned round, and a wider outline
edit(".lef", "  PIN flag_valid\n", "  PIN flag_vaild\n", "flag_valid renamed")
edit(".lef", "  END flag_valid\n", "  END flag_vaild\n", "flag_valid renamed at its END")
with open(path(".lef")) as stream:
    text = stream.read()
start = text.index("  PIN cam_ready\n")
end = text.index("  END cam_ready\n")
pin = text[start:end]
if "DIRECTION OUTPUT ;" not in pin:
    sys.exit("corrupt: cam_ready is no output in the LEF")
with open(path(".lef"), "w") as stream:
    stream.write(text[:start] + pin.replace("DIRECTION OUTPUT ;", "DIRECTION INPUT ;") + text[end:])
print("corrupt: cam_ready is an input in the LEF")
with open(path(".lef")) as stream:
    size = next(line for line in stream if line.strip().startswith("SIZE"))
width = float(size.split()[1])
edit(".lef", size, size.replace(size.split()[1], f"{width + 10:g}"), "10 um wider")

# Liberty: the slow view in place of the fast one, and a bus one bit short
shutil.copyfile(path("_ss_100C_1v60.lib"), path("_ff_n40C_1v95.lib"))
print("corrupt: the ss_100C_1v60 view copied over ff_n40C_1v95")
edit("_tt_025C_1v80.lib", '  type ("flag_row") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 4;\n    bit_from : 3;',
     '  type ("flag_row") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 3;\n    bit_from : 2;',
     "flag_row one bit short")

# Netlist: a fill cell left in
edit(".v", "\nendmodule", "\n sky130_fd_sc_hd__fill_1 FILLER_0_0 ();\nendmodule", "a fill cell added")

# SPEF: one emptied, one without its header line; SDC missing
open(path("_tt_025C_1v80.spef"), "w").close()
print(f"corrupt: {top}_tt_025C_1v80.spef emptied")
with open(path("_ff_n40C_1v95.spef")) as source, open(path("_ff_n40C_1v95.spef.new"), "w") as target:
    if not source.readline().startswith("*SPEF"):
        sys.exit(f"corrupt: {top}_ff_n40C_1v95.spef has no *SPEF line")
    shutil.copyfileobj(source, target)
os.replace(path("_ff_n40C_1v95.spef.new"), path("_ff_n40C_1v95.spef"))
print(f"corrupt: {top}_ff_n40C_1v95.spef without its *SPEF line")
os.remove(path("_shift.sdc"))
print(f"corrupt: {top}_shift.sdc removed")

# GDS: a met4 pin shape without its drawing copy, in the middle of the die
layout = db.Layout()
layout.read(path(".gds"))
cell = layout.cell(top)
drawing = db.Region(cell.shapes(layout.layer(71, 20)))
centre = cell.bbox().center()
box = db.Box(centre.x, centre.y, centre.x + 300, centre.y + 300)
while not (db.Region(box) & drawing).is_empty():
    box = box.moved(1000, 0)
cell.shapes(layout.layer(71, 16)).insert(box)
layout.write(path(".gds"))
print(f"corrupt: {top}.gds: met4 pin shape at {box} without datatype 20")

# Himalia-SCL sign-off configuration, release 1.2: the ID revision and the search status as a
# metal-only ECO on the 1.1 block
include = ["signoff/himalia_scl.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl.modes.toml", "signoff/himalia_scl.base_power.toml"]
name = "himalia_scl_1_2"
design = "build/eco12/src/design.json"
patience = 6

[files]
synth = "build/eco12/synth/himalia_scl.v"
def = "build/eco12/flow/final/himalia_scl.def"
gds = "build/eco12/flow/final/himalia_scl.gds"

# Targets of the ECO
# A metal-only change: no cell is added, removed, moved or resized. The nets rerouted are those whose
# connections the change alters: the new nets between spare cells, the 1.1 nets that they read, the
# old D nets of the four read data registers, and the tie nets of the clusters used (37 in the plan
# that eco/release_1_2/difference.py writes).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# Only wiring changes: base layers, the clock tree, pins and outline stay as the 1.1 block has them.
# The layers named here are held unchanged as well. The changed nets are routed from li1 up to met4,
# so the masks li1, mcon, met1, via, met2, via2, met3, via3 and met4 carry the change, and via4 and
# met5, the power grid's top, must not change.
[frozen]
start = "build/eco/flow/final/himalia_scl.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "the revision and the search status are a metal-only ECO on the spare cells of the 1.1 block"

# Himalia-SCL sign-off configuration, release 1.1: the image totals as an ECO on the 1.0 block
include = ["signoff/himalia_scl.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl.modes.toml", "signoff/himalia_scl.base_power.toml"]
name = "himalia_scl_eco"
design = "build/eco/src/design.json"
patience = 6

[files]
synth = "build/eco/synth/himalia_scl.v"
def = "build/eco/flow/final/himalia_scl.def"
gds = "build/eco/flow/final/himalia_scl.gds"

# Targets of the ECO
# No 1.0 cell moves or changes size. The cells added are the patch (439 cone gates, 49 flops and
# 2 enable muxes, 490 cells), the spares (50 clusters of 9, 450 cells) and the buffers that repair
# puts on the new nets, for which 75% of the patch's count is allowed (360). Only the 120 dead
# gates of the old cones go.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 120

# The ECO adds cells on free sites and reroutes their nets; no 1.0 cell moves, and pins and outline stay.
[frozen]
start = "build/flow/final/himalia_scl.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "_24042_", "_24045_", "_24046_", "_24048_", "_24050_", "_24052_", "_24053_", "_24055_",
    "_24056_", "_24066_", "_24067_", "_24068_", "_24069_", "_24070_", "_24072_", "_24078_",
    "_24079_", "_24080_", "_24088_", "_24089_", "_24090_", "_24091_", "_24092_", "_24093_",
    "_24095_", "_24096_", "_24097_", "_24098_", "_24099_", "_24100_", "_24101_", "_24102_",
    "_24103_", "_24147_", "_24150_", "_24151_", "_24152_", "_24153_", "_24154_", "_24156_",
    "_24157_", "_24158_", "_24163_", "_24164_", "_24165_", "_24166_", "_24167_", "_24168_",
    "_24178_", "_24179_", "_24180_", "_24182_", "_24183_", "_24184_", "_24268_", "_24269_",
    "_24270_", "_24271_", "_24272_", "_24273_", "_24274_", "_24283_", "_24284_", "_24285_",
    "_24604_", "_24605_", "_24606_", "_40073_", "_40074_", "_40075_", "_40076_", "_40077_",
    "_40078_", "_40079_", "_40080_", "_40081_", "_40082_", "_40083_", "_40085_", "_40087_",
    "_40088_", "_40089_", "_40090_", "_40091_", "_40092_", "_40097_", "_40098_", "_40099_",
    "_40100_", "_40101_", "_40102_", "_40103_", "_40108_", "_40109_", "_40110_", "_41564_",
    "_41565_", "_41566_", "_41567_", "_41568_", "_41569_", "_41570_", "_44611_", "_44612_",
    "_44613_", "_44685_", "_44686_", "_44687_", "load_slew40385", "load_slew41502", "load_slew41541", "load_slew41542",
    "load_slew42084", "load_slew42312", "load_slew42315", "load_slew42398", "load_slew42399", "load_slew42432", "load_slew42977", "load_slew43043",
]
reason = "the 1.0 gates of the changed registers' old cones (the read data mux of u_regs, the address decode of u_ahb_slave and its read data enable, with the buffers that repair had put on them), left without a load once the patched cones took over; the ECO stage lists them in build/eco/flow/reports/eco_totals.rpt"

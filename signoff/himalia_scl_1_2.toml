# Himalia-SCL sign-off configuration, release 1.2: the ID revision and the search status as a
# metal-only ECO on the 1.1 block
include = ["signoff/himalia_scl.limits.toml", "signoff/himalia_scl.common.toml"]
name = "himalia_scl_1_2"
design = "build/eco12/src/design.json"
patience = 6

[files]
synth = "build/eco12/synth/himalia_scl.v"
def = "build/eco12/flow/final/himalia_scl.def"
gds = "build/eco12/flow/final/himalia_scl.gds"

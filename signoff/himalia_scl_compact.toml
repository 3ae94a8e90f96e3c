# Himalia-SCL sign-off configuration, release 1.3: the compact derivative, the 1.2 design implemented
# again from synthesis in a 3:2 outline at 60% starting utilization (make compact, build/compact)
include = ["signoff/himalia_scl_compact.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl.modes.toml", "signoff/himalia_scl_compact.power.toml"]
name = "himalia_scl_compact"
design = "build/eco12/src/design.json"
patience = 6

[files]
synth = "build/compact/flow/synth/himalia_scl.v"
def = "build/compact/flow/final/himalia_scl.def"
gds = "build/compact/flow/final/himalia_scl.gds"

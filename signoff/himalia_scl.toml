# Himalia-SCL sign-off configuration, release 1.0
include = ["signoff/himalia_scl.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl.modes.toml", "signoff/himalia_scl.base_power.toml"]
design = "design.json"
# The equivalence proof of one weight-store mutant (scl_weight_store.sv:440) takes about 20 s on an idle
# machine and ran out of its time once at patience 3 while layout runs shared the cores.
patience = 6

[files]
synth = "build/flow/synth/himalia_scl.v"
def = "build/flow/final/himalia_scl.def"
gds = "build/flow/final/himalia_scl.gds"


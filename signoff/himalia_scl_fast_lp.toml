# Himalia-SCL sign-off configuration, release 1.5: the speed grade with clock gates in front of its SRAMs
# and on register groups, in the compact outline (make fast-lp, build/fast_lp)
include = ["signoff/himalia_scl_fast_lp.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl_compact.power.toml"]
name = "himalia_scl_fast_lp"
design = "$lp_dir/src/design.json"
patience = 6

[vars]
lp_dir = "build/fast_lp"

[files]
synth = "$lp_dir/flow/synth/himalia_scl.v"
def = "$lp_dir/flow/final/himalia_scl.def"
gds = "$lp_dir/flow/final/himalia_scl.gds"

# Modes at 10.0 ns, as the speed grade's
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# No stage is added, so the last row's flags keep the speed grade's bound.
[[goal]]
figure = "bench_flag_latency_cycles"
max = 27

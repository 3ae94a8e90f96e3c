# Himalia-SCL sign-off configuration, release 1.6: release 1.5's design in 1.2's outline at 12.0 ns, a
# drop-in for 1.2 (make base-lp, build/base_lp)
include = ["signoff/himalia_scl_base_lp.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl.modes.toml", "signoff/himalia_scl.base_power.toml"]
name = "himalia_scl_base_lp"
design = "$blp_dir/src/design.json"
patience = 6

[vars]
blp_dir = "build/base_lp"

[files]
synth = "$blp_dir/flow/synth/himalia_scl.v"
def = "$blp_dir/flow/final/himalia_scl.def"
gds = "$blp_dir/flow/final/himalia_scl.gds"

# No stage is added, so the last row's flags keep the speed grade's bound of 27 cycles.
[[goal]]
figure = "bench_flag_latency_cycles"
max = 27

# Himalia-SCL sign-off configuration, release 1.4: the speed grade, the 1.2 sources retimed for
# clk_core at 10.0 ns and implemented in the compact outline (make fast, build/fast)
include = ["signoff/himalia_scl_fast.limits.toml", "signoff/himalia_scl.common.toml", "signoff/himalia_scl_compact.power.toml"]
name = "himalia_scl_fast"
design = "$fast_dir/src/design.json"
patience = 6

[vars]
fast_dir = "build/fast"

[files]
synth = "$fast_dir/flow/synth/himalia_scl.v"
def = "$fast_dir/flow/final/himalia_scl.def"
gds = "$fast_dir/flow/final/himalia_scl.gds"

# Modes at 10.0 ns
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The last row's flags may leave no later than 1.3's (23 cycles of 12.0 ns, 276 ns after the image's
# last beat) and at most two stages are added on the end-of-frame path.
[[goal]]
figure = "bench_flag_latency_cycles"
max = 27

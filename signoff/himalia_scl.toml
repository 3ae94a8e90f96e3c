# Himalia-SCL sign-off configuration
include = "signoff/himalia_scl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/himalia_scl.v"
def = "build/flow/final/himalia_scl.def"
gds = "build/flow/final/himalia_scl.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
# The layout uses run-time copies of the kit's LEFs with antenna gate areas on the input pins, so
# the router repairs the nets into them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/setup/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/setup/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The kit's SRAM views limit the address and mask pins to a 0.04 ns slew, which no cell of the
# library drives; the SDC's max_transition holds these pins instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is below any cell's output slew"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cam_n", "hresetn"]
modes = ["func"]
reason = "each reset pin is sampled only by synchronizer chains, in its own domain and in each neighbouring one"

# Parts of the sign-off configuration that every release shares. The static IR check's feed points
# follow the outline, so they stand in a file for each outline: himalia_scl.base_power.toml for the
# base outline (releases 1.0, 1.1 and 1.2), himalia_scl_compact.power.toml for the compact outline
# (releases 1.3 and 1.4). The modes follow the clock period: himalia_scl.modes.toml for 12.0 ns, and
# the speed grade's own in its configuration.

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

# The kit's SRAM views limit the address and mask pins to a 0.04 ns slew, the end of their
# characterisation, which no cell of the library drives across the macro's edge.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is below any cell's output slew at ss; the run-time views give every SRAM input pin the project's limit instead (0.3 ns, clock pins 0.25 ns, flow/settings/sram_pins.tcl), timing repair holds it, and make signoff's SRAM pin slew check fails above it at ss in both modes"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which a single-transfer slave treats alike"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cam_n", "hresetn"]
modes = ["func"]
reason = "each reset pin is sampled only by synchronizer chains, in its own domain and in each neighbouring one"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_regs.ack_toggle", "u_regs.copy_toggle", "u_cam_in.copy_ack", "u_cam_fifo.wr_gray"]
modes = ["func"]
reason = "request and acknowledge toggles of the AHB and shadow-register handshakes, and the FIFO's Gray write pointer, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset.delay_stage[1]", "u_cam_reset.delay_stage[2]", "u_core_reset.delay_stage[6]"]
modes = ["func"]
reason = "each domain's internal reset, seen by the neighbouring domains through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_wdata", "u_ahb_slave.req_write", "u_ahb_slave.req_index", "u_ahb_slave.req_target"]
to = ["u_regs.*"]
modes = ["func"]
reason = "AHB request fields, held in the hclk domain from before the request toggle flips until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
modes = ["func"]
reason = "read data, held in the core domain from before the acknowledge toggle flips until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_data"]
to = ["u_cam_in.received_offset", "u_cam_in.received_shift"]
modes = ["func"]
reason = "dark offset and pixel shift, held in the core domain from before the copy toggle flips until the camera side asks again"

[[crossing]]
scheme = "qualified"
from = ["u_cam_fifo.entry"]
to = ["u_cam_fifo.rd_data"]
modes = ["func"]
reason = "FIFO words, written before the Gray write pointer that covers them crosses, and read only after it has"

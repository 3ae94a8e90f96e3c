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

# Registers whose flattened names differ between synthesis and the reference reader
[[retimed]]
registers = ["u_weight_store.*"]
reason = "synthesis flattens the weight store's multi-dimensional register arrays in another index order than the reference reader, so registers pair wrongly; the project's equivalence proof holds the stitched netlist equal to the RTL, and equiv holds the final netlist to the synthesized one"

# Static IR
# The chip's met5 continues across the block, so each met5 strap is fed at both of its ends on the
# block edge (75 straps a net at a 27.2 um pitch). The points follow the outline of the floorplan.
[power]
sources.VDD = [["met5", 10.92, 38.08], ["met5", 3073.38, 38.08], ["met5", 10.92, 65.28], ["met5", 3073.38, 65.28], ["met5", 10.92, 92.48], ["met5", 3073.38, 92.48], ["met5", 10.92, 119.68], ["met5", 3073.38, 119.68], ["met5", 10.92, 146.88], ["met5", 3073.38, 146.88], ["met5", 10.92, 174.08], ["met5", 3073.38, 174.08], ["met5", 10.92, 201.28], ["met5", 3073.38, 201.28], ["met5", 10.92, 228.48], ["met5", 3073.38, 228.48], ["met5", 10.92, 255.68], ["met5", 3073.38, 255.68], ["met5", 10.92, 282.88], ["met5", 3073.38, 282.88], ["met5", 10.92, 310.08], ["met5", 3073.38, 310.08], ["met5", 10.92, 337.28], ["met5", 3073.38, 337.28], ["met5", 10.92, 364.48], ["met5", 3073.38, 364.48], ["met5", 10.92, 391.68], ["met5", 3073.38, 391.68], ["met5", 10.92, 418.88], ["met5", 3073.38, 418.88], ["met5", 10.92, 446.08], ["met5", 3073.38, 446.08], ["met5", 10.92, 473.28], ["met5", 3073.38, 473.28], ["met5", 10.92, 500.48], ["met5", 3073.38, 500.48], ["met5", 10.92, 527.68], ["met5", 3073.38, 527.68], ["met5", 10.92, 554.88], ["met5", 3073.38, 554.88], ["met5", 10.92, 582.08], ["met5", 3073.38, 582.08], ["met5", 10.92, 609.28], ["met5", 3073.38, 609.28], ["met5", 10.92, 636.48], ["met5", 3073.38, 636.48], ["met5", 10.92, 663.68], ["met5", 3073.38, 663.68], ["met5", 10.92, 690.88], ["met5", 3073.38, 690.88], ["met5", 10.92, 718.08], ["met5", 3073.38, 718.08], ["met5", 10.92, 745.28], ["met5", 3073.38, 745.28], ["met5", 10.92, 772.48], ["met5", 3073.38, 772.48], ["met5", 10.92, 799.68], ["met5", 3073.38, 799.68], ["met5", 10.92, 826.88], ["met5", 3073.38, 826.88], ["met5", 10.92, 854.08], ["met5", 3073.38, 854.08], ["met5", 10.92, 881.28], ["met5", 3073.38, 881.28], ["met5", 10.92, 908.48], ["met5", 3073.38, 908.48], ["met5", 10.92, 935.68], ["met5", 3073.38, 935.68], ["met5", 10.92, 962.88], ["met5", 3073.38, 962.88], ["met5", 10.92, 990.08], ["met5", 3073.38, 990.08], ["met5", 10.92, 1017.28], ["met5", 3073.38, 1017.28], ["met5", 10.92, 1044.48], ["met5", 3073.38, 1044.48], ["met5", 10.92, 1071.68], ["met5", 3073.38, 1071.68], ["met5", 10.92, 1098.88], ["met5", 3073.38, 1098.88], ["met5", 10.92, 1126.08], ["met5", 3073.38, 1126.08], ["met5", 10.92, 1153.28], ["met5", 3073.38, 1153.28], ["met5", 10.92, 1180.48], ["met5", 3073.38, 1180.48], ["met5", 10.92, 1207.68], ["met5", 3073.38, 1207.68], ["met5", 10.92, 1234.88], ["met5", 3073.38, 1234.88], ["met5", 10.92, 1262.08], ["met5", 3073.38, 1262.08], ["met5", 10.92, 1289.28], ["met5", 3073.38, 1289.28], ["met5", 10.92, 1316.48], ["met5", 3073.38, 1316.48], ["met5", 10.92, 1343.68], ["met5", 3073.38, 1343.68], ["met5", 10.92, 1370.88], ["met5", 3073.38, 1370.88], ["met5", 10.92, 1398.08], ["met5", 3073.38, 1398.08], ["met5", 10.92, 1425.28], ["met5", 3073.38, 1425.28], ["met5", 10.92, 1452.48], ["met5", 3073.38, 1452.48], ["met5", 10.92, 1479.68], ["met5", 3073.38, 1479.68], ["met5", 10.92, 1506.88], ["met5", 3073.38, 1506.88], ["met5", 10.92, 1534.08], ["met5", 3073.38, 1534.08], ["met5", 10.92, 1561.28], ["met5", 3073.38, 1561.28], ["met5", 10.92, 1588.48], ["met5", 3073.38, 1588.48], ["met5", 10.92, 1615.68], ["met5", 3073.38, 1615.68], ["met5", 10.92, 1642.88], ["met5", 3073.38, 1642.88], ["met5", 10.92, 1670.08], ["met5", 3073.38, 1670.08], ["met5", 10.92, 1697.28], ["met5", 3073.38, 1697.28], ["met5", 10.92, 1724.48], ["met5", 3073.38, 1724.48], ["met5", 10.92, 1751.68], ["met5", 3073.38, 1751.68], ["met5", 10.92, 1778.88], ["met5", 3073.38, 1778.88], ["met5", 10.92, 1806.08], ["met5", 3073.38, 1806.08], ["met5", 10.92, 1833.28], ["met5", 3073.38, 1833.28], ["met5", 10.92, 1860.48], ["met5", 3073.38, 1860.48], ["met5", 10.92, 1887.68], ["met5", 3073.38, 1887.68], ["met5", 10.92, 1914.88], ["met5", 3073.38, 1914.88], ["met5", 10.92, 1942.08], ["met5", 3073.38, 1942.08], ["met5", 10.92, 1969.28], ["met5", 3073.38, 1969.28], ["met5", 10.92, 1996.48], ["met5", 3073.38, 1996.48], ["met5", 10.92, 2023.68], ["met5", 3073.38, 2023.68], ["met5", 10.92, 2050.88], ["met5", 3073.38, 2050.88]]
sources.VSS = [["met5", 10.92, 24.48], ["met5", 3073.38, 24.48], ["met5", 10.92, 51.68], ["met5", 3073.38, 51.68], ["met5", 10.92, 78.88], ["met5", 3073.38, 78.88], ["met5", 10.92, 106.08], ["met5", 3073.38, 106.08], ["met5", 10.92, 133.28], ["met5", 3073.38, 133.28], ["met5", 10.92, 160.48], ["met5", 3073.38, 160.48], ["met5", 10.92, 187.68], ["met5", 3073.38, 187.68], ["met5", 10.92, 214.88], ["met5", 3073.38, 214.88], ["met5", 10.92, 242.08], ["met5", 3073.38, 242.08], ["met5", 10.92, 269.28], ["met5", 3073.38, 269.28], ["met5", 10.92, 296.48], ["met5", 3073.38, 296.48], ["met5", 10.92, 323.68], ["met5", 3073.38, 323.68], ["met5", 10.92, 350.88], ["met5", 3073.38, 350.88], ["met5", 10.92, 378.08], ["met5", 3073.38, 378.08], ["met5", 10.92, 405.28], ["met5", 3073.38, 405.28], ["met5", 10.92, 432.48], ["met5", 3073.38, 432.48], ["met5", 10.92, 459.68], ["met5", 3073.38, 459.68], ["met5", 10.92, 486.88], ["met5", 3073.38, 486.88], ["met5", 10.92, 514.08], ["met5", 3073.38, 514.08], ["met5", 10.92, 541.28], ["met5", 3073.38, 541.28], ["met5", 10.92, 568.48], ["met5", 3073.38, 568.48], ["met5", 10.92, 595.68], ["met5", 3073.38, 595.68], ["met5", 10.92, 622.88], ["met5", 3073.38, 622.88], ["met5", 10.92, 650.08], ["met5", 3073.38, 650.08], ["met5", 10.92, 677.28], ["met5", 3073.38, 677.28], ["met5", 10.92, 704.48], ["met5", 3073.38, 704.48], ["met5", 10.92, 731.68], ["met5", 3073.38, 731.68], ["met5", 10.92, 758.88], ["met5", 3073.38, 758.88], ["met5", 10.92, 786.08], ["met5", 3073.38, 786.08], ["met5", 10.92, 813.28], ["met5", 3073.38, 813.28], ["met5", 10.92, 840.48], ["met5", 3073.38, 840.48], ["met5", 10.92, 867.68], ["met5", 3073.38, 867.68], ["met5", 10.92, 894.88], ["met5", 3073.38, 894.88], ["met5", 10.92, 922.08], ["met5", 3073.38, 922.08], ["met5", 10.92, 949.28], ["met5", 3073.38, 949.28], ["met5", 10.92, 976.48], ["met5", 3073.38, 976.48], ["met5", 10.92, 1003.68], ["met5", 3073.38, 1003.68], ["met5", 10.92, 1030.88], ["met5", 3073.38, 1030.88], ["met5", 10.92, 1058.08], ["met5", 3073.38, 1058.08], ["met5", 10.92, 1085.28], ["met5", 3073.38, 1085.28], ["met5", 10.92, 1112.48], ["met5", 3073.38, 1112.48], ["met5", 10.92, 1139.68], ["met5", 3073.38, 1139.68], ["met5", 10.92, 1166.88], ["met5", 3073.38, 1166.88], ["met5", 10.92, 1194.08], ["met5", 3073.38, 1194.08], ["met5", 10.92, 1221.28], ["met5", 3073.38, 1221.28], ["met5", 10.92, 1248.48], ["met5", 3073.38, 1248.48], ["met5", 10.92, 1275.68], ["met5", 3073.38, 1275.68], ["met5", 10.92, 1302.88], ["met5", 3073.38, 1302.88], ["met5", 10.92, 1330.08], ["met5", 3073.38, 1330.08], ["met5", 10.92, 1357.28], ["met5", 3073.38, 1357.28], ["met5", 10.92, 1384.48], ["met5", 3073.38, 1384.48], ["met5", 10.92, 1411.68], ["met5", 3073.38, 1411.68], ["met5", 10.92, 1438.88], ["met5", 3073.38, 1438.88], ["met5", 10.92, 1466.08], ["met5", 3073.38, 1466.08], ["met5", 10.92, 1493.28], ["met5", 3073.38, 1493.28], ["met5", 10.92, 1520.48], ["met5", 3073.38, 1520.48], ["met5", 10.92, 1547.68], ["met5", 3073.38, 1547.68], ["met5", 10.92, 1574.88], ["met5", 3073.38, 1574.88], ["met5", 10.92, 1602.08], ["met5", 3073.38, 1602.08], ["met5", 10.92, 1629.28], ["met5", 3073.38, 1629.28], ["met5", 10.92, 1656.48], ["met5", 3073.38, 1656.48], ["met5", 10.92, 1683.68], ["met5", 3073.38, 1683.68], ["met5", 10.92, 1710.88], ["met5", 3073.38, 1710.88], ["met5", 10.92, 1738.08], ["met5", 3073.38, 1738.08], ["met5", 10.92, 1765.28], ["met5", 3073.38, 1765.28], ["met5", 10.92, 1792.48], ["met5", 3073.38, 1792.48], ["met5", 10.92, 1819.68], ["met5", 3073.38, 1819.68], ["met5", 10.92, 1846.88], ["met5", 3073.38, 1846.88], ["met5", 10.92, 1874.08], ["met5", 3073.38, 1874.08], ["met5", 10.92, 1901.28], ["met5", 3073.38, 1901.28], ["met5", 10.92, 1928.48], ["met5", 3073.38, 1928.48], ["met5", 10.92, 1955.68], ["met5", 3073.38, 1955.68], ["met5", 10.92, 1982.88], ["met5", 3073.38, 1982.88], ["met5", 10.92, 2010.08], ["met5", 3073.38, 2010.08], ["met5", 10.92, 2037.28], ["met5", 3073.38, 2037.28]]

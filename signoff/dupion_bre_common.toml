# The implementation's part of the sign-off configuration, shared by every level: the three-lane
# block's signoff/dupion_bre.toml (main clock 941 ps) and signoff/dupion_bre_1200.toml (833 ps) on one
# layout and the four-lane derivative's signoff/dupion_bre_l4.toml on its own. Each level names its
# design file, its build folder ($build) and its files.

# our overwrite models: the platform's OR each write into the old word, and the 128-word macro ships none
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings, all inside the register crossing but the reset and the interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.ack", "u_cdc_handshake.armed", "u_cdc_handshake.req", "u_cdc_handshake.closed", "u_regs.irq_main"]
reason = "single-bit level flags: the request and acknowledge toggles of the two-phase handshake, the main side's armed flag, the hclk side's closed flag and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func"]
reason = "the main reset is asynchronous at the pin and enters the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.req_addr", "u_cdc_handshake.req_write", "u_cdc_handshake.req_wdata"]
reason = "the transfer's address, direction and data are loaded in the cycle the request toggles and held until the acknowledge matches it, and the clk side takes them when the synchronized request differs from the last one taken"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.rsp_rdata", "u_cdc_handshake.rsp_error"]
reason = "the answer is loaded before the acknowledge toggles and held until the next transfer is answered, and the hclk side takes it only once the synchronized acknowledge equals the request"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells transfers from IDLE and BUSY by htrans[1] alone; NONSEQ and SEQ are handled alike"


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

# clock-domain crossings, all inside the register crossing but the resets and the interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.ack", "u_cdc_handshake.armed", "u_cdc_handshake.req", "u_regs.irq_main"]
reason = "single-bit level flags of the four-phase handshake, the main side's release and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func"]
reason = "the main reset is asynchronous at the pin and enters the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc_handshake.u_hresetn_sync.meta"]
modes = ["func"]
reason = "the AHB reset is synchronous to hclk and enters the clk domain only through a synchronizer, which clears the clk side of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.req_addr", "u_cdc_handshake.req_write", "u_cdc_handshake.req_wdata", "u_cdc_handshake.req_tag"]
reason = "the transfer's address, direction, data and tag are held from before the request rises until it is acknowledged, and the clk side takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.rsp_rdata", "u_cdc_handshake.rsp_error", "u_cdc_handshake.rsp_tag"]
reason = "the answer is held from before the acknowledge rises until the request falls, and the hclk side takes it only while the synchronized acknowledge is high"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells transfers from IDLE and BUSY by htrans[1] alone; NONSEQ and SEQ are handled alike"


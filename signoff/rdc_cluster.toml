include = "signoff/rdc_cluster.limits.toml"
design = "designs/rdc_cluster.json"
patience = 3

[files]
synth = "build/rdc_cluster/1_synth/rdc_cluster.v"
odb = "build/rdc_cluster/final/rdc_cluster.odb"
gds = "build/rdc_cluster/final/rdc_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdc_cluster.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rdc_tile"
lef = "build/rdc_tile/views/rdc_tile.lef"
gds = "build/rdc_tile/final/rdc_tile.gds"
lib = { slow = "build/rdc_tile/views/rdc_tile_slow.lib", fast = "build/rdc_tile/views/rdc_tile_fast.lib", typical = "build/rdc_tile/views/rdc_tile_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "where a chain passes from clk registers to clk_ctrl registers or back, a lockup latch on the first clock holds the bit for half a cycle, because the two clock trees are not balanced to each other"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "every burst is INCR of aligned 32-byte beats, write IDs run from 0 to 7, and the store channels buffer two beats, so write bursts are one or two beats long"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the AXI4-Lite registers are 32 bits wide and decoded by word, so the byte offset is not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rdc_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the flip-flops take test_mode AND the sampled scan_en as their scan enable, so the functional mode holds test_mode at 0 as well; the tiles' scan_in pins, tied low in the RTL, carry the stitched chains, which the tiles ignore in the functional mode"

[[coverage.exclude]]
module = "rdc_result_queue"
text = ["end else if (scalar_valid && scalar_pop) begin"]
reason = "With LANES = 1 the lane counter stays at 0, so every scalar flit is the last of its result and removes the entry. This arm steps the lane only for LANES of 2 or 3."

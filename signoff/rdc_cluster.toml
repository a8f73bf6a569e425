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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement"

[[coverage.exclude]]
module = "rdc_result_queue"
text = ["end else if (scalar_valid && scalar_pop) begin"]
reason = "With LANES = 1 the lane counter stays at 0, so every scalar flit is the last of its result and removes the entry. This arm steps the lane only for LANES of 2 or 3."

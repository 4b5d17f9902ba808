[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# In functional mode the scan ports carry no data. Outside the lane they take
# the top's 100 ps beyond its pins and up to 200 ps in the top's port buffer
# and wire.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by location after global placement, and again in clock-tree order after the tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.snapshot_ack", "ring_reset_n"]
reason = "the ring node's commit request and status acknowledge toggles and the registered ring reset reach the core domain through the two-stage u_sync_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.accept_toggle", "u_ring_node.snapshot_toggle", "reset_n"]
reason = "the commit accept and status snapshot toggles and the registered core reset reach the ring domain through the two-stage u_sync_to_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_entry*"]
reason = "the staged profile, norm and split are copied into the pending bank of u_ctrl only on commit_accept, which follows the synchronized request toggle while the ring holds them still"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
reason = "the status snapshot is loaded into the holding register only when the synchronized snapshot toggle differs from the acknowledge, and it stays still until that acknowledge returns"

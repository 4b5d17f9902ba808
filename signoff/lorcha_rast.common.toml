[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# In functional mode the scan ports carry no data, since the chains shift only
# with scan_en high. They get 100 ps outside, and the lane's budget for its own
# scan ports holds these and the top's port buffer and wire.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by location after global placement, and again in clock-tree order after the tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and each passes a two-stage synchronizer in u_reset before it reaches any other register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.snapshot_ack", "u_reset.west_ring_rst_n"]
reason = "the ring node's commit request and status acknowledge toggles and its ring reset reach the core domain through the two-stage u_sync_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.accept_toggle", "u_ring_node.snapshot_toggle", "u_reset.west_rst_n"]
reason = "the commit accept and status snapshot toggles and the node's core reset reach the ring domain through the two-stage u_sync_to_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_entry*"]
reason = "the staged table and lane enables are copied into the pending bank of u_calib only on commit_accept, which follows the synchronized request toggle while the ring holds them still"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
reason = "the status snapshot is loaded into the holding register only when the synchronized snapshot toggle differs from the acknowledge, and it stays still until that acknowledge returns"

[[allow]]
what = "unread_input"
names = ["trap_data[94]", "trap_data[95]", "trap_data[96]", "trap_data[97]", "trap_data[98]", "trap_data[99]", "trap_data[100]", "trap_data[101]", "trap_data[102]", "trap_data[103]", "trap_data[104]", "trap_data[105]", "trap_data[106]", "trap_data[107]", "trap_data[108]", "trap_data[109]", "trap_data[110]", "trap_data[111]", "trap_data[112]", "trap_data[113]", "trap_data[114]", "trap_data[115]", "trap_data[116]", "trap_data[117]", "trap_data[118]", "trap_data[119]", "trap_data[120]", "trap_data[121]", "trap_data[122]", "trap_data[123]", "trap_data[124]", "trap_data[125]", "trap_data[126]", "trap_data[127]"]
reason = "bits 94 to 127 of the trapezoid word are its reserved field, which the specification has the hardware ignore"

# the lane after the late kit update, on the updated kit's extraction
include = ["signoff/rast_lane.limits.toml", "signoff/rast_lane.common.toml"]
name = "rast_lane_kit"
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/synth.v"
def = "build/eco/rast_lane/6_final.def"
gds = "build/eco/rast_lane/6_final.gds"

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[frozen]
start = "build/rast_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is an ECO on the closed lane: its ports, pin shapes and order, outline and clock tree stay, while banned cells are swapped, repaired cells resized and their nets routed again"

# the modes and the lane's core-clock port budgets, which follow the period
# (half of it, as the constraints give them)
[[mode]]
name = "func"
sdc = ["constraints/rast_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.sdc"]

[[timing.port]]
name = ["trap_*", "lvl_*", "rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

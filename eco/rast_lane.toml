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

# the top after the late kit update, on the updated kit's extraction, with
# the updated lane
include = ["signoff/lorcha_rast.limits.toml", "signoff/lorcha_rast.bumps.toml", "signoff/lorcha_rast.common.toml"]
name = "lorcha_rast_kit"
design = "design.json"

[files]
synth = "build/lorcha_rast/synth.v"
def = "build/eco/lorcha_rast/6_final.def"
gds = "build/eco/lorcha_rast/6_final.gds"

[[macro]]
name = "rast_lane"
lef = "build/eco/rast_lane/rast_lane.lef"
gds = "build/eco/rast_lane/6_final.gds"
lib = { slow = "build/eco/rast_lane/rast_lane_ss.lib", typical = "build/eco/rast_lane/rast_lane_tt.lib", fast = "build/eco/rast_lane/rast_lane_ff.lib" }
report = "build/signoff/rast_lane_kit/report.json"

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
start = "build/lorcha_rast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is an ECO on the closed top: its ports, pin shapes and order, outline and clock tree stay, while banned cells are swapped, repaired cells resized and their nets routed again"

# the modes, whose constraints follow the period
[[mode]]
name = "func"
sdc = ["constraints/lorcha_rast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lorcha_rast.sdc"]

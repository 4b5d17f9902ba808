# the top of the 1.5 GHz grade, built on the updated kit from synthesis on,
# with the grade's lane
include = ["signoff/lorcha_rast_1500.limits.toml", "signoff/lorcha_rast.bumps.toml", "signoff/lorcha_rast.common.toml"]
design = "designs/lorcha_rast_1500.json"

[files]
synth = "build/g1500/lorcha_rast/synth.v"
def = "build/g1500/lorcha_rast/6_final.def"
gds = "build/g1500/lorcha_rast/6_final.gds"

[[macro]]
name = "rast_lane"
lef = "build/g1500/rast_lane/rast_lane.lef"
gds = "build/g1500/rast_lane/6_final.gds"
lib = { slow = "build/g1500/rast_lane/rast_lane_ss.lib", typical = "build/g1500/rast_lane/rast_lane_tt.lib", fast = "build/g1500/rast_lane/rast_lane_ff.lib" }
report = "build/signoff/rast_lane_1500/report.json"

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

# the modes at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/lorcha_rast.sdc"]
vars = { GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/lorcha_rast.sdc"]
vars = { GRADE = "1500" }

[frozen]
start = "build/lorcha_rast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the chip's floorplan in place of the 1.4 GHz top: its ports, pin shapes and order and its outline are those of the 1.4 GHz top's final layout"

# the lane of the 1.5 GHz grade, built on the updated kit from synthesis on
include = ["signoff/rast_lane_1500.limits.toml", "signoff/rast_lane.common.toml"]
design = "designs/rast_lane_1500.json"

[files]
synth = "build/g1500/rast_lane/synth.v"
def = "build/g1500/rast_lane/6_final.def"
gds = "build/g1500/rast_lane/6_final.gds"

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

# the modes at the grade's period, and the lane's core-clock port budgets,
# half of that period as the constraints give them
[[mode]]
name = "func"
sdc = ["constraints/rast_lane.sdc"]
vars = { GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.sdc"]
vars = { GRADE = "1500" }

[[timing.port]]
name = ["trap_*", "lvl_*", "rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[frozen]
start = "build/rast_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the chip's floorplan in place of the 1.4 GHz lane: its ports, pin shapes and order and its outline are those of the 1.4 GHz lane's final layout"

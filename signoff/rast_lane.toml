include = ["signoff/rast_lane.limits.toml", "signoff/rast_lane.common.toml"]
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/synth.v"
def = "build/rast_lane/6_final.def"
gds = "build/rast_lane/6_final.gds"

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

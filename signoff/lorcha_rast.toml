include = ["signoff/lorcha_rast.limits.toml", "signoff/lorcha_rast.bumps.toml", "signoff/lorcha_rast.common.toml"]
design = "design.json"

[files]
synth = "build/lorcha_rast/synth.v"
def = "build/lorcha_rast/6_final.def"
gds = "build/lorcha_rast/6_final.gds"

[[macro]]
name = "rast_lane"
lef = "build/rast_lane/rast_lane.lef"
gds = "build/rast_lane/6_final.gds"
lib = { slow = "build/rast_lane/rast_lane_ss.lib", typical = "build/rast_lane/rast_lane_tt.lib", fast = "build/rast_lane/rast_lane_ff.lib" }

# the modes, whose constraints follow the period
[[mode]]
name = "func"
sdc = ["constraints/lorcha_rast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lorcha_rast.sdc"]

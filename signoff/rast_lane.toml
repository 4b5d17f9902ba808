include = ["signoff/rast_lane.limits.toml", "signoff/rast_lane.common.toml"]
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/synth.v"
def = "build/rast_lane/6_final.def"
gds = "build/rast_lane/6_final.gds"

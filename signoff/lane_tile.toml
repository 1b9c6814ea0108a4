include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth/lane_tile.v"
def = "build/lane_tile/12_finish.def"
gds = "build/lane_tile/12_finish.gds"

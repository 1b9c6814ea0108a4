include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile_eco.json"

[files]
synth = "build/lane_tile_eco/synth/lane_tile.v"
def = "build/lane_tile_eco/final.def"
gds = "build/lane_tile_eco/final.gds"

# the change after release 1.0, made on the routed 1.0 tile: the outline, the pins and every
# cell that the patch leaves alone stay where they were
[frozen]
start = "build/lane_tile/12_finish.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an engineering change order on the signed-off 1.0 tile, whose abstract the top keeps"

include = ["signoff/bert_top.limits.toml", "signoff/bert_top.common.toml"]
design = "designs/bert_top.json"

[vars]
tile_views = "build/lane_tile/views"
tile_gds = "build/lane_tile/12_finish.gds"

[files]
synth = "build/bert_top/synth/bert_top.v"
def = "build/bert_top/final.def"
gds = "build/bert_top/final.gds"

[[macro]]
name = "lane_tile"
lef = "$tile_views/lane_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/lane_tile_ss.lib", typical = "$tile_views/lane_tile_tt.lib", fast = "$tile_views/lane_tile_ff.lib" }

include = ["signoff/bert_top.limits.toml", "signoff/bert_top.common.toml"]
design = "designs/bert_top_eco.json"

[vars]
tile_views = "build/lane_tile_eco/views"
tile_gds = "build/lane_tile_eco/final.gds"

[files]
synth = "build/bert_top/synth/bert_top.v"
def = "build/bert_top_eco/final.def"
gds = "build/bert_top_eco/final.gds"

[[macro]]
name = "lane_tile"
lef = "$tile_views/lane_tile.carved.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/lane_tile_ss.lib", typical = "$tile_views/lane_tile_tt.lib", fast = "$tile_views/lane_tile_ff.lib" }
report = "build/signoff/lane_tile_eco/report.json"

# the top of release 1.0 takes the changed tile as it is: its own layout, netlist and tree stay
# the start is release 1.0's database as sign-off exports it (make top-frozen-start, a run of the
# placement check alone): the top's DEF is copied unchanged, and a start DEF equal to it is refused
# as the final layout itself
[frozen]
start = "build/signoff/bert_top_start/layout/final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.1 changes the lane tile alone, whose ports and abstract stay, so the top's layout of release 1.0 is kept unchanged"

# the top takes no edit at all
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

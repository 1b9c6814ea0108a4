include = ["signoff/bert_top.limits.toml", "signoff/bert_top.common.toml"]
design = "designs/bert_top_eco.json"

[vars]
tile_views = "build/lane_tile_vt/views"
tile_gds = "build/lane_tile_vt/final.gds"

[files]
synth = "build/bert_top/synth/bert_top.v"
def = "build/bert_top_vt/final.def"
gds = "build/bert_top_vt/final.gds"

[[macro]]
name = "lane_tile"
lef = "$tile_views/lane_tile.carved.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/lane_tile_ss.lib", typical = "$tile_views/lane_tile_tt.lib", fast = "$tile_views/lane_tile_ff.lib" }
report = "build/signoff/lane_tile_vt/report.json"

# the top of release 1.1 is release 1.0's own layout, unchanged (the 1.1 sign-off froze its netlist and
# every layer), so the start is release 1.0's database as sign-off exports it (make top-frozen-start,
# a run of the placement check alone); only the flavour of the top's own cells changes, so the
# netlist and the base layers are not kept
[frozen]
start = "build/signoff/bert_top_start/layout/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is a leakage recovery on the signed-off 1.1 top: a cell may take another flavour of its master, of the same footprint, and nothing else changes"

# nothing is added, removed, moved or rerouted; the swaps are at most those of the trial run before sign-off
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 330

# leakage, virus power and drop below or not above release 1.1's 0.521220 mW, 117.215 mW and 1.3027%
[[goal]]
figure = "leakage_power_mw"
max = 0.521219

[[goal]]
figure = "power_mw"
max = 117.215057

[[goal]]
figure = "ir_drop_pct"
max = 1.302714

# the margins of release 1.1 that the change may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.008

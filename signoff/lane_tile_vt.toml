include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile_eco.json"

[files]
synth = "build/lane_tile_eco/synth/lane_tile.v"
def = "build/lane_tile_vt/final.def"
gds = "build/lane_tile_vt/final.gds"

# release 1.2 changes only the threshold flavour of cells of the routed 1.1 tile: every cell keeps its
# place and every wire stays
[frozen]
start = "build/lane_tile_eco/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is a leakage recovery on the signed-off 1.1 tile, whose abstract the top keeps; a cell may take another flavour of its master, of the same footprint, and nothing else changes"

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
max = 2158

# leakage at most 70% of release 1.1's 0.029371 mW, and virus power and drop not above 1.1's
[[goal]]
figure = "leakage_power_mw"
max = 0.020559

[[goal]]
figure = "power_mw"
max = 10.632582

[[goal]]
figure = "ir_drop_pct"
max = 0.220429

# the margins of release 1.1 that the change may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.0059

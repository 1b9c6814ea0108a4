include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile_eco.json"

# release 1.3 adds the capture mode to release 1.2; the 1.2 tile meets it as routed, so its layout
# is signed off again unchanged
[files]
synth = "build/lane_tile_eco/synth/lane_tile.v"
def = "build/lane_tile_vt/final.def"
gds = "build/lane_tile_vt/final.gds"

[[mode]]
name = "capture"
sdc = ["constraints/lane_tile/capture.sdc"]

# every port against the test clock, as in shift mode
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [-0.025, 4.0]
output_ns = [-0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the 1.2 tile as sign-off exports it (make scan-tile-frozen-start, a run of the placement check alone)
[frozen]
start = "build/signoff/lane_tile_vt_start/layout/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the routed 1.2 tile met capture setup and hold at every corner, so release 1.3 changes no cell, pin or wire of it"

# nothing added, removed, moved, resized or rerouted: the trial on the 1.2 tile needed no repair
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
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# leakage, virus power and drop not above release 1.2's 0.015466 mW, 10.53997 mW and 0.220143%
[[goal]]
figure = "leakage_power_mw"
max = 0.015467

[[goal]]
figure = "power_mw"
max = 10.539974

[[goal]]
figure = "ir_drop_pct"
max = 0.220143

# the margins of release 1.2, now over the capture mode too
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.0059

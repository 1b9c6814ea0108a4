include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile.common.toml"]
design = "designs/lane_tile_fix.json"

# release 1.4: the mended RTL as a change order on the routed 1.3 tile (make fix-tile)
[files]
synth = "build/lane_tile_fix/synth/lane_tile.v"
def = "build/lane_tile_fix/final.def"
gds = "build/lane_tile_fix/final.gds"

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

# the 1.3 tile as sign-off exports it (make scan-tile-frozen-start, a run of the placement check alone)
[frozen]
start = "build/signoff/lane_tile_vt_start/layout/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.4 is a change order on the signed-off 1.3 tile, whose abstract the top keeps; the exception is the gate of the old next state of the threshold refresh register that the change order sweeps once nothing reads it (reports/eco.removed.rpt of make fix-tile)"
except = ["_32607_"]

# targets from the patch before routing (reports/patch.rpt of make fix-tile-edits): one register
# rewired through one new gate, one old gate swept; room for a few repair buffers, and for the
# router's moves around the five nets whose pins change
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# the margins of releases 1.2 and 1.3
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.0059

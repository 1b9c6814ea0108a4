include = ["signoff/bert_top.limits.toml", "signoff/bert_top.common.toml"]
design = "designs/bert_top_eco.json"

[vars]
tile_views = "build/lane_tile_vt/views"
tile_gds = "build/lane_tile_vt/final.gds"

# release 1.3 adds the capture mode to release 1.2; the 1.2 top meets it as routed, so its layout is
# signed off again unchanged, with the 1.2 tile signed off in capture mode
[files]
synth = "build/bert_top/synth/bert_top.v"
def = "build/bert_top_vt/final.def"
gds = "build/bert_top_vt/final.gds"

[[macro]]
name = "lane_tile"
lef = "$tile_views/lane_tile.carved.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/lane_tile_ss.lib", typical = "$tile_views/lane_tile_tt.lib", fast = "$tile_views/lane_tile_ff.lib" }
report = "build/signoff/lane_tile_scan/report.json"

[[mode]]
name = "capture"
sdc = ["constraints/bert_top/capture.sdc"]

# in capture mode the resets are held released; their synchronizers keep the functional scheme
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["capture"]
reason = "asynchronous assertion clears both stages, release leaves through the two stages, which the test clock drives in capture mode"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage"]
modes = ["capture"]
reason = "asynchronous assertion clears both stages, release leaves through the two stages, which the test clock drives in capture mode"

# every data port against the test clock, as in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "adc_*"
modes = ["capture"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ctle_*"
modes = ["capture"]
output_pct = [0, 40]
load_ff = 4.0

# scan_en falls after the last shift edge and must reach every scan flop and clock gate by the capture edge
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_p*"
modes = ["capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the 1.2 top as sign-off exports it (make scan-top-frozen-start, a run of the placement check alone)
[frozen]
start = "build/signoff/bert_top_vt_start/layout/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the routed 1.2 top met capture setup and hold at every corner, so release 1.3 changes no cell, pin or wire of it"

# nothing added, removed, moved, resized or rerouted: the trial on the 1.2 top needed no repair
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

# leakage, virus power and drop not above release 1.2's 0.519311 mW, 116.464 mW and 1.299714%
[[goal]]
figure = "leakage_power_mw"
max = 0.519311

[[goal]]
figure = "power_mw"
max = 116.463853

[[goal]]
figure = "ir_drop_pct"
max = 1.299715

# the margins of release 1.2, now over the capture mode too
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.008

include = ["signoff/bert_top.limits.toml", "signoff/bert_top.common.toml"]
design = "designs/bert_top_fix.json"

[vars]
tile_views = "build/lane_tile_fix/views"
tile_gds = "build/lane_tile_fix/final.gds"

# release 1.4: the mended RTL as a change order on the routed 1.3 top, with the 1.4 tile's views (make fix-top)
[files]
synth = "build/bert_top_fix/synth/bert_top.v"
def = "build/bert_top_fix/final.def"
gds = "build/bert_top_fix/final.gds"

[[macro]]
name = "lane_tile"
lef = "$tile_views/lane_tile.carved.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/lane_tile_ss.lib", typical = "$tile_views/lane_tile_tt.lib", fast = "$tile_views/lane_tile_ff.lib" }
report = "build/signoff/lane_tile_fix/report.json"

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

# the 1.3 top as sign-off exports it (make scan-top-frozen-start, a run of the placement check alone)
[frozen]
start = "build/signoff/bert_top_vt_start/layout/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.4 is a change order on the signed-off 1.3 top; the exceptions are the gates of the old next-state logic of the snapshot write pointers and wrap flags that the change order sweeps once nothing reads them (reports/eco.removed.rpt of make fix-top), and the four new registers of a waiting clear, which join the clock tree as sinks of the leaf nets beside them"
except = [
    "u_snap_ctrl.clear_waiting*", "_16426_", "_16428_", "_16429_", "_16432_", "_16433_", "_16434_",
    "_16435_", "_16436_", "_16437_", "_16438_", "_16440_", "_16441_", "_16442_", "_16443_", "_16444_",
    "_16445_", "_16446_", "_16447_", "_16448_", "_16450_", "_16452_", "_16453_", "_16454_", "_16457_",
    "_16459_", "_16460_", "_16461_", "_16462_", "_16463_", "_16464_", "_16465_", "_16466_", "_16467_",
    "_16468_", "_16469_", "_16470_", "_16472_", "_16473_", "_16475_", "_16476_", "_16479_", "_16481_",
    "_16482_", "_16483_", "_16484_", "_16485_", "_16486_", "_16487_", "_16488_", "_16489_", "_16490_",
    "_16491_", "_16493_", "_16495_", "_16496_", "_16497_", "_16500_", "_16502_", "_16503_", "_16504_",
    "_16505_", "_16506_", "_16507_", "_16508_", "_16509_", "_16510_", "_16511_", "_16512_", "_16513_",
    "_23611_", "_23612_", "_23613_", "_23614_", "_23615_", "_23616_", "_23617_", "_23618_", "_23619_",
    "_23620_", "_23621_", "rebuffer1204", "rebuffer1223",
]

# targets from the patch before routing (reports/patch.rpt of make fix-top-edits): 40 registers
# rewired, 4 added, 95 cone cells and 4 inverters, against 202 cells of the old cones; room for
# hold buffers, and for the router's moves around the nets whose pins change
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 202

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# the margins of releases 1.2 and 1.3
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bert_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bert_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert_top/shift.sdc"]

# crossings between core_clk and apb_clk, all inside the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
stages = 3
reason = "handshake toggles, one per transfer, each held until the other side answers; three stages so that a toggle moved by a reset arrives no earlier than the reset status that masks it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_apb_reset_sync.stage[1]"]
reason = "reset status of each domain, a level that changes only at a reset, taken into the other domain to hold its half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
reason = "request held in apb_clk from the toggle until the acknowledge; the core side loads it on the edge of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "answer held in core_clk from the acknowledge toggle until the next request; the apb side loads it on the edge of the synchronized acknowledge toggle"

# both resets are asynchronous inputs that reach only the first stages of their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion clears both stages, release leaves through the two stages in core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion clears both stages, release leaves through the two stages in apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["bist"]
reason = "the memory test runs with the functional clocks and reset path, so the synchronizer is the same as in functional mode"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage"]
modes = ["bist"]
reason = "the memory test runs with the functional clocks and reset path, so the synchronizer is the same as in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes between clock trees"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and addressed by byte, so the two low address bits are ignored"

# the team's own budgets: test ports at 40% of their clock (scan inputs 10% outside shift mode), and every port against scan_clk in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 4.0

[[timing.port]]
name = "mbist_done"
output_pct = [0, 40]
load_ff = 4.0

[[timing.port]]
name = "mbist_fail"
output_pct = [0, 40]
load_ff = 4.0

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ctle_*"
modes = ["shift"]
output_pct = [0, 40]
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "mbist_mode"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

# clocks, resets and static pins carry no budget
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mbist_mode"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"

# feed points on the M9 straps under each 16 um bump pad, from the bump map of the floorplan
[power]
sources.VDD = [
  ["M9", 12.28, 23.515], ["M9", 18.68, 23.515], ["M9", 108.28, 23.515], ["M9", 114.68, 23.515],
  ["M9", 121.08, 23.515], ["M9", 210.68, 23.515], ["M9", 217.08, 23.515], ["M9", 313.08, 23.515],
  ["M9", 319.48, 23.515], ["M9", 409.08, 23.515], ["M9", 415.48, 23.515], ["M9", 421.88, 23.515],
  ["M9", 511.48, 23.515], ["M9", 517.88, 23.515], ["M9", 63.48, 73.515], ["M9", 69.88, 73.515],
  ["M9", 159.48, 73.515], ["M9", 165.88, 73.515], ["M9", 172.28, 73.515], ["M9", 261.88, 73.515],
  ["M9", 268.28, 73.515], ["M9", 357.88, 73.515], ["M9", 364.28, 73.515], ["M9", 370.68, 73.515],
  ["M9", 460.28, 73.515], ["M9", 466.68, 73.515], ["M9", 473.08, 73.515], ["M9", 12.28, 123.515],
  ["M9", 18.68, 123.515], ["M9", 108.28, 123.515], ["M9", 114.68, 123.515], ["M9", 121.08, 123.515],
  ["M9", 210.68, 123.515], ["M9", 217.08, 123.515], ["M9", 313.08, 123.515], ["M9", 319.48, 123.515],
  ["M9", 409.08, 123.515], ["M9", 415.48, 123.515], ["M9", 421.88, 123.515], ["M9", 511.48, 123.515],
  ["M9", 517.88, 123.515],
]
sources.VSS = [
  ["M9", 60.28, 23.515], ["M9", 66.68, 23.515], ["M9", 73.08, 23.515], ["M9", 162.68, 23.515],
  ["M9", 169.08, 23.515], ["M9", 258.68, 23.515], ["M9", 265.08, 23.515], ["M9", 271.48, 23.515],
  ["M9", 361.08, 23.515], ["M9", 367.48, 23.515], ["M9", 463.48, 23.515], ["M9", 469.88, 23.515],
  ["M9", 9.08, 73.515], ["M9", 15.48, 73.515], ["M9", 21.88, 73.515], ["M9", 111.48, 73.515],
  ["M9", 117.88, 73.515], ["M9", 207.48, 73.515], ["M9", 213.88, 73.515], ["M9", 220.28, 73.515],
  ["M9", 309.88, 73.515], ["M9", 316.28, 73.515], ["M9", 322.68, 73.515], ["M9", 412.28, 73.515],
  ["M9", 418.68, 73.515], ["M9", 508.28, 73.515], ["M9", 514.68, 73.515], ["M9", 521.08, 73.515],
  ["M9", 60.28, 123.515], ["M9", 66.68, 123.515], ["M9", 73.08, 123.515], ["M9", 162.68, 123.515],
  ["M9", 169.08, 123.515], ["M9", 258.68, 123.515], ["M9", 265.08, 123.515], ["M9", 271.48, 123.515],
  ["M9", 361.08, 123.515], ["M9", 367.48, 123.515], ["M9", 463.48, 123.515], ["M9", 469.88, 123.515],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement, with lockup latches between clock trees; in chain 7 the APB-domain segment follows the tile's two chains behind a lockup latch, and a second latch leads from it into the chain's core flops"

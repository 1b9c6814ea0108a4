kind = "block"
kit = "asap7"
cells = 12000

[limits]
# static drop at virus power: 3% at 1.25x is 2.4% at 1x, 1.9% of it in the top's grid
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 mW per SRAM
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# capture cycles on the test clock, in the configurations that time a capture mode
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
optional = true

[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctle_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# 256 UI per cycle over eight lanes, 272 Gb/s
[[goal]]
figure = "bench_ui_per_cycle"
min = 256

[[goal]]
figure = "throughput_gbps"
value = "bench_ui_per_cycle / period_ns"
min = 272.0

# outline at RTL freeze: eight tiles in one row with channels under 10 um, SRAMs and APB in the north strip, die 530.50 x 147.03 um
[[goal]]
figure = "die_area_um2"
max = 78000.0

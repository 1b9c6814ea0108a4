kind = "block"
kit = "asap7"
cells = 23000

[limits]
# static drop at virus power: 3% at 1.25x is 2.4% at 1x, 0.5% of it inside the tile
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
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

# 32 UI per cycle, 34 Gb/s per lane
[[goal]]
figure = "bench_ui_per_cycle"
min = 32

[[goal]]
figure = "lane_throughput_gbps"
value = "bench_ui_per_cycle / period_ns"
min = 34.0

# outline at RTL freeze: core 53.73 x 86.13 um (1:1.6 at 62% starting utilization), die 55.89 x 88.29 um
[[goal]]
figure = "die_area_um2"
max = 4935.0

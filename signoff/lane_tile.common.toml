[[mode]]
name = "func"
sdc = ["constraints/lane_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile/shift.sdc"]

# The ADC inputs carry the top's 330 ps plus 40 ps of port buffer and wire and the 25 ps clock offset
# to the top, and ctle_code the top's 380 ps plus the same 65 ps. North ports get 40% of the period.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [-0.025, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctle_code*"
modes = ["func"]
output_ns = [-0.025, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.025, 0.3764]
output_ns = [-0.025, 0.3764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.025, 4.0]
output_ns = [-0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after the first placement"


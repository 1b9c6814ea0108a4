source flow/common/stage.tcl
open_stage

# taps and end caps
tapcell -distance [setting tap_distance] -tapcell_master $platform_tap -endcap_master $platform_tap

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps north to south, M6 straps east to west with the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width [setting rail_width] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting rail_width] -followpins
add_pdn_stripe -grid core -layer M5 -width [setting m5_width] -spacing 0.072 -pitch [setting m5_pitch] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width [setting m6_width] -spacing 0.096 -pitch [setting m6_pitch] -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
report_stage pdn
save_stage

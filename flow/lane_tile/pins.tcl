source flow/common/stage.tcl
open_stage

# ADC and CTLE south in UI order, registers and scan north, clock at north centre
set ports_def $::env(FLOW_BUILD)/pins.ports.def
set pins_tcl $::env(FLOW_BUILD)/pins.place.tcl
write_def $ports_def
set layer [[ord::get_db_tech] findLayer [setting pin_layer]]
set grid [[ord::get_db_block] findTrackGrid $layer]
exec $::env(PYTHON) scripts/flow/pins.py --def $ports_def \
    --south [setting south_pins] --north-west [setting north_west_pins] --north-east [setting north_east_pins] \
    --clock [setting clock_pin] --layer [setting pin_layer] \
    --pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]] \
    --offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]] \
    --tcl $pins_tcl --report $reports/pins.rpt
source $pins_tcl

report_stage pins
save_stage

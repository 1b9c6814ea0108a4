source flow/common/stage.tcl
open_stage

# first placement, for the scan order
global_placement -density [setting density] -routability_driven
estimate_parasitics -placement

report_stage place
save_stage 1

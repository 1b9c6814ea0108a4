source flow/bert_top/views.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]

# fill, supplies of the fill and a last look at the layout
filler_placement $platform_fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net -dont_require_terminals }

save_stage 1
write_verilog [file rootname $::env(FLOW_OUT)].v

# the extraction drops the router's patches, so it comes after the database is written;
# the platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance [setting m8_resistance]
set_layer_rc -layer M9 -resistance [setting m9_resistance]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(FLOW_OUT)].spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
source flow/bert_top/tile_offset.tcl
report_tile_offsets [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq [setting tile_cell] ? $inst : [continue]} }] \
    $reports/final.tile_offset.rpt
report_vt_share $reports/final.vt.rpt [setting slvt_share]
report_clock_skew -setup > $reports/final.skew.rpt
report_clock_skew -hold >> $reports/final.skew.rpt
report_stage final

source flow/common/stage.tcl
source flow/common/regions.tcl
open_stage

# outline from the synthesized area, with the flops counted as the scan flops that replace them
set outline_tcl $::env(FLOW_BUILD)/outline.tcl
exec $::env(PYTHON) scripts/flow/outline.py --netlist $::env(FLOW_IN) \
    {*}[concat {*}[lmap lef $platform_cell_lefs { list --lef $lef }]] \
    --utilization [setting utilization] --aspect [setting aspect] \
    --row $platform_row_height --site $platform_site_width \
    --swap {DFFHQNx([123])_ASAP7_75t_(\w+)=SDFHx\1_ASAP7_75t_\2} --tap-share [setting tap_share] \
    --outline [setting outline] --tcl $outline_tcl --report $reports/outline.rpt
source $outline_tcl
set margin [setting core_margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $platform_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]

# each band is as tall as its cells need at the region utilization, so the middle band keeps the rest
set scan_size {{^DFFHQN(x[123]_ASAP7_75t_\w+)$} {SDFH\1}}
set region_utilization [setting region_utilization]
set core_east [expr {$margin + $core_width}]
set core_north [expr {$margin + $core_height}]

# four columns of 8 UIs, west to east in UI order, under their ADC pins
set column_count [setting column_count]
set column_width [expr {$core_width / $column_count}]
set column_top $margin
for {set column 0} {$column < $column_count} {incr column} {
    set insts [matching_insts [lmap pattern [setting column_patterns] { format $pattern $column }]]
    set height [expr {[cell_area $insts $scan_size] / ($region_utilization * $column_width)}]
    set west [expr {$margin + $column * $column_width}]
    set north [expr {$margin + $height}]
    add_region column_$column $insts $west $margin [expr {$west + $column_width}] $north
    set column_top [expr {max($column_top, $north)}]
}

# checker counters and registers under the north pins
set insts [matching_insts [setting top_band_patterns]]
set band_bottom [expr {$core_north - [cell_area $insts $scan_size] / ($region_utilization * $core_width)}]
add_region top_band $insts $margin $band_bottom $core_east $core_north

# the middle band holds the rest: the resolution chain, adaptation and threshold generation
set free_insts [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst getRegion] eq "NULL" ? $inst : [continue]} }]
set middle_utilization [expr {[cell_area $free_insts $scan_size] / (($band_bottom - $column_top) * $core_width)}]
puts [format "middle band: %.0f%% of %.2f um" [expr {100 * $middle_utilization}] [expr {$band_bottom - $column_top}]]
if {$middle_utilization > [setting middle_utilization_max]} { error "the middle band is too full for its cells" }

report_regions $reports/floorplan.regions.rpt
report_stage floorplan
save_stage 1

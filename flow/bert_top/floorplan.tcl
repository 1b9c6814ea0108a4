source flow/bert_top/views.tcl
source flow/common/regions.tcl
source flow/common/scan.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# tiles in one row above the south strip, lane 0 at the west
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq [setting tile_cell]} { lappend tiles [list [$inst getName] $inst] }
    if {$cell eq [setting sram_cell]} { lappend srams [list [$inst getName] $inst] }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $tiles] != 8 || [llength $srams] != 4} {
    error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 4"
}

# die from the tile outline: the row of tiles, side margins, the south strip and the north strip
set grid [setting tile_grid]
set margin [setting core_margin]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch [snap [expr {$tile_width + [setting tile_channel]}] $grid]
set row_width [expr {([llength $tiles] - 1) * $tile_pitch + $tile_width}]
set first_tile_x [expr {ceil([setting side_margin] / $grid - 1e-6) * $grid}]
set die_width [expr {ceil((2 * $first_tile_x + $row_width) / $grid - 1e-6) * $grid}]
set tile_y [expr {$margin + [setting south_strip]}]
set core_top [expr {$tile_y + $tile_height + [setting north_strip]}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site $platform_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# the tile's edge pins are 84 nm deep, so a via from M6 lands clear of the tile's own M5 only
# near a pin's middle; the row is lowered by the few nm that bring an M6 track there at both edges
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6_grid getGridY] m6_first m6_second
set m6_pitch [expr {$m6_second - $m6_first}]
set pin_middles {}
foreach pin {core_clk adc_data[0]} {
    set box [[lindex [[$tile_master findMTerm $pin] getMPins] 0] getBBox]
    lappend pin_middles [expr {([$box yMin] + [$box yMax]) / 2}]
}
set row_y [micron $tile_y]
set best_error $m6_pitch
for {set shift 0} {$shift < $m6_pitch} {incr shift} {
    set error 0
    foreach middle $pin_middles {
        set offset [expr {($row_y - $shift + $middle - $m6_first) % $m6_pitch}]
        set error [expr {max($error, min($offset, $m6_pitch - $offset))}]
    }
    if {$error < $best_error} {
        set best_error $error
        set row_shift $shift
    }
}
set row_y [expr {$row_y - $row_shift}]

set tile_x $first_tile_x
foreach tile $tiles {
    $tile setOrient R0
    $tile setLocation [micron $tile_x] $row_y
    $tile setPlacementStatus FIRM
    set tile_x [expr {$tile_x + $tile_pitch}]
}
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $tile_width $tile_height [expr {$tile_pitch - $tile_width}]]


# SRAM n flush with the north edge, centred on the channel of tiles 2n and 2n+1, pins towards the die centre
foreach sram $srams index {0 1 2 3} {
    set west [[lindex $tiles [expr {2 * $index}]] getBBox]
    set east [[lindex $tiles [expr {2 * $index + 1}]] getBBox]
    set centre [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
    set master [$sram getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    $sram setOrient [expr {$centre < $die_width / 2 ? "MY" : "R0"}]
    $sram setLocation [micron [snap [expr {$centre - $width / 2}] $grid]] [micron [snap [expr {$core_top - $height}] [setting macro_grid_y]]]
    $sram setPlacementStatus FIRM
}

# rows stop short of every macro, which leaves the channels and the die's side margins empty
lassign [setting macro_halo] halo_x halo_y
tapcell -distance [setting tap_distance] -tapcell_master $platform_tap -endcap_master $platform_tap \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [setting row_min_width]

# apb slave at the centre of the north strip, under its pins
lassign [setting apb_region] region_width region_height
add_region apb_slave [matching_insts [setting apb_pattern]] [expr {($die_width - $region_width) / 2}] [expr {$core_top - $region_height}] \
    [expr {($die_width + $region_width) / 2}] $core_top
report_regions $reports/floorplan.regions.rpt

source flow/bert_top/pins.tcl
source flow/bert_top/pdn.tcl
source flow/bert_top/scan_swap.tcl

report_stage floorplan
save_stage 1

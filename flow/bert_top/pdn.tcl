add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the straps of the north and south strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width [setting rail_width] -followpins
add_pdn_stripe -grid top -layer M2 -width [setting rail_width] -followpins
add_pdn_stripe -grid top -layer M5 -width [setting m5_width] -pitch [setting m5_pitch] -offset 0.3
add_pdn_stripe -grid top -layer M6 -width [setting m6_width] -pitch [setting m6_pitch] -offset 0.513

# M7 north to south over everything, landing on the tiles' M6 pins; its pitch divides the tile pitch,
# and the straps keep clear of the tile edges, where a strap half over a tile gets no via
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set divisor 1
foreach candidate {4 6 8 9 12 16 18 24 27 36} {
    if {abs($tile_pitch / $candidate - [setting m7_pitch]) < abs($tile_pitch / $divisor - [setting m7_pitch])} { set divisor $candidate }
}
set m7_pitch [expr {$tile_pitch / $divisor}]
set half [expr {$m7_pitch / 2}]
set west_edge [expr {fmod([lindex [[lindex $tiles 0] getLocation] 0] / double($dbu) - $core_x, $half)}]
set east_edge [expr {fmod($west_edge + $tile_width, $half)}]
set m7_offset [expr {fmod(($west_edge + $east_edge) / 2, $half)}]
set other [expr {fmod($m7_offset + $half / 2, $half)}]
proc edge_clearance {offset} {
    global west_edge east_edge half
    set nearest $half
    foreach edge [list $west_edge $east_edge] {
        set gap [expr {abs(fmod($edge - $offset + $half, $half))}]
        set nearest [expr {min($nearest, $gap, $half - $gap)}]
    }
    return $nearest
}
if {[edge_clearance $other] > [edge_clearance $m7_offset]} { set m7_offset $other }
set m7_offset [expr {round($m7_offset * 250) / 250.0}]
add_pdn_stripe -grid top -layer M7 -width [setting m7_width] -pitch $m7_pitch -offset $m7_offset

# M8 and M9 mesh under the bumps
add_pdn_stripe -grid top -layer M8 -width [setting mesh_width] -pitch [setting mesh_pitch] -offset 1.6
add_pdn_stripe -grid top -layer M9 -width [setting mesh_width] -pitch [setting mesh_pitch] -offset 1.6

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias stand apart by the V6 spacing rule, which the default array breaks
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [list [setting cut_pitch_m6_m7] [setting cut_pitch_m6_m7]]
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [list [setting cut_pitch_mesh] [setting cut_pitch_mesh]]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list [setting cut_pitch_mesh] [setting cut_pitch_mesh]]

# tiles take the M7 straps on their M6 pins
define_pdn_grid -name tile -macro -cells [setting tile_cell] -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch [list [setting cut_pitch_m6_m7] [setting cut_pitch_m6_m7]]

# SRAMs take the M5 straps on their M4 pins
define_pdn_grid -name sram -macro -cells [setting sram_cell] -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# the core grid's M6 straps stop short of the tiles; else they run on into a tile to its first
# M7 strap and end beside the tile's own M6 wiring
set tech [ord::get_db_tech]
set clearance [micron [setting tile_m6_clearance]]
set keepouts {}
foreach tile $tiles {
    set box [$tile getBBox]
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$box xMin] - $clearance}] [$box yMin] \
        [expr {[$box xMax] + $clearance}] [$box yMax]]
}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

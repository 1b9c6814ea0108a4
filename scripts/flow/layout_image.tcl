# picture of a placed or routed level from its DEF, for the README
source flow/common/platform.tcl

read_lef $platform_tech_lef
foreach lef $platform_cell_lefs {
    read_lef $lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(IMAGE_DEF)

# the supply mesh would hide the floorplan, so its wires are dropped from this session only
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit

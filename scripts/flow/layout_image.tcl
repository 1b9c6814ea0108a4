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

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)

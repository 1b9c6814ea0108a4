# instances whose names, without escapes, match one of the patterns; brackets in a pattern are literal
proc matching_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $inst_name]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} { error "no instance matches $patterns" }
    return $found
}

# cell area in um2, with each master counted at the size of its replacement where one is given
proc cell_area {insts {replacements {}}} {
    set db [ord::get_db]
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        foreach {pattern replacement} $replacements {
            set name [$master getName]
            if {[regsub $pattern $name $replacement name]} {
                set master [$db findMaster $name]
                break
            }
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc add_region {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    foreach inst $insts { $region addInst $inst }
    return $region
}

proc report_regions {file} {
    set out [open $file w]
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set insts [$region getRegionInsts]
        set width [ord::dbu_to_microns [$box getDX]]
        set height [ord::dbu_to_microns [$box getDY]]
        puts $out [format "%-12s %6d instances  %7.1f um2 of cells  box %.2f %.2f %.2f %.2f" \
            [$region getName] [llength $insts] [cell_area $insts] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    close $out
}

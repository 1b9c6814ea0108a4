source flow/bert_top/views.tcl
open_stage
set block [ord::get_db_block]
set failures {}

# every endpoint timed and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    lappend failures "unconstrained endpoints, unclocked registers or loops"
}

# macros fixed inside the core, on the site grid, apart, tiles upright
set core [$block getCoreArea]
set site [expr {round($platform_site_width * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $site} { lappend failures "$name is off the site grid" }
    if {[[$inst getMaster] getName] eq [setting tile_cell] && [$inst getOrient] ne "R0"} { lappend failures "$name is not R0" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on a net of its kind, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
    }
}
if {$loose} { lappend failures "$loose supply pins on no supply net of their kind" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/grid_$net.rpt}]} {
        lappend failures "$net grid is not in one piece"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check: $failure" }
    exit 1
}
puts "check: constraints, macros and supplies are in order"

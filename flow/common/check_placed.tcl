source flow/common/stage.tcl
open_stage
set failures {}

# every endpoint and every port path constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
foreach line [split $text \n] {
    if {[regexp -nocase {unconstrained|no clock|loop} $line]} { lappend failures $line }
}

proc tied {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
foreach port [all_inputs -no_clocks] {
    with_output_to_variable text { report_checks -from $port -format end }
    if {[string first "No paths" $text] >= 0} { lappend failures "input [get_full_name $port] has no timed path" }
}
foreach port [all_outputs] {
    if {[tied $port]} continue
    with_output_to_variable text { report_checks -to $port -format end }
    if {[string first "No paths" $text] >= 0} { lappend failures "output [get_full_name $port] has no timed path" }
}

# legal placement, macros inside the core on the grid
if {[catch { check_placement -verbose } result]} { lappend failures "placement: $result" }
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] is not placed inside the core"
    }
}

# every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } result]} { lappend failures "grid $net: $result" }
}

set out [open $reports/check_placed.rpt w]
puts $out "failures [llength $failures]"
foreach failure [lrange $failures 0 199] { puts $out $failure }
close $out
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts $failure }
    error "[llength $failures] failures in the placed design"
}
puts "placed design checks: clean"

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage

# every plain flop becomes its scan twin of the same drive and vt, with scan enable on the port
set db [ord::get_db]
set enable [port_net [setting scan_enable]]
set swapped 0
foreach inst [scan_flops DFFHQNx*] {
    set master_name [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no scan twin $master_name for [$inst getName]" }
    set inst [replace_master $inst $master]
    [$inst findITerm SE] connect $enable
    incr swapped
}

set left [llength [scan_flops DFF*]]
if {$left} { error "$left flops have no scan twin" }
puts "scan swap: $swapped flops"
set out [open $reports/scan_swap.rpt w]
puts $out "swapped_flops $swapped"
close $out

report_stage scan_swap
save_stage

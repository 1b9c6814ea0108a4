set db [ord::get_db]
set scan_enable [[$block findBTerm [setting scan_enable]] getNet]

# plain flops become scan flops of the same drive and vt; SI is joined when the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { set master [$db findMaster SDFHx1_ASAP7_75t_$vt] }
    set scan [replace_master $inst $master]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage

# chains ordered by place, each from its scan_in to its scan_out pin at the north edge
set order_tcl $::env(FLOW_BUILD)/scan_order.tcl
exec $::env(PYTHON) scripts/flow/scan_order.py --def $::env(FLOW_DEF_IN) --masters {SDFHx\d_ASAP7_75t_\w+} \
    --chains [setting scan_chains] --tcl $order_tcl --report $reports/scan_chains.rpt
source $order_tcl

set block [ord::get_db_block]
for {set chain 0} {$chain < [setting scan_chains]} {incr chain} {
    set previous [port_net "[setting scan_in]\[$chain\]"]
    foreach name $scan_chain($chain) {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # the RTL ties the chain output low; the last flop drives it instead
    set port [$block findBTerm "[setting scan_out]\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
}

count_chains $reports/scan_chains.count.rpt [setting scan_chains] [setting scan_in] [setting scan_out]
report_stage scan_stitch
save_stage

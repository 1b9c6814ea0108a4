source flow/bert_top/views.tcl
open_stage
set block [ord::get_db_block]
set_routing_layers -signal [setting signal_layers] -clock [setting clock_layers]

# SRAM clocks stay off the tree while it is built; else they share one macro tree with the tiles
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting sram_cell]} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

# tiles leave the tree too and get a branch of their own from the root; their registers sit a
# Liberty latency behind the pin, so the registers' tree is delayed against that branch below
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq [setting tile_cell] ? $inst : [continue]} }]
set root_net [[[lindex $tiles 0] findITerm core_clk] getNet]
foreach tile $tiles { [$tile findITerm core_clk] disconnect }

clock_tree_synthesis -buf_list [setting clock_buffers] -root_buf [setting clock_root_buffer] \
    -sink_clustering_size [setting clock_sink_cluster] -max_skew [setting clock_max_skew]

# tile branch, a binary tree along the row
# it is built by hand so that every tile sees the same cells and wire lengths. The tree builder gave
# the centre pair a smaller buffer, which put those tiles 25 ps ahead of the others at FF and 10 at SS.
set branch_master [[ord::get_db] findMaster [setting tile_branch_buffer]]
set branch_rise [ord::microns_to_dbu [setting tile_branch_rise]]
set branch_pins [lsort -integer -index 1 [lmap tile $tiles {
    set pin [$tile findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    list $pin [expr {round($x)}] [expr {round($y)}]
}]]
set branch_y [expr {[lindex $branch_pins 0 2] + $branch_rise}]
set branch_count 0
proc group_centre {pins} {
    expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}
}
proc branch_buffer {master input x y} {
    global block branch_count
    set buffer [odb::dbInst_create $block $master tile_branch_$branch_count]
    set net [odb::dbNet_create $block tile_branch_net_$branch_count]
    incr branch_count
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}
proc build_branch {net pins} {
    global branch_master branch_y
    set half [expr {[llength $pins] / 2}]
    foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
        if {[llength $group] == 1} {
            lassign [lindex $group 0] pin x y
            $pin connect [branch_buffer $branch_master $net $x $branch_y]
        } else {
            build_branch [branch_buffer $branch_master $net [group_centre $group] $branch_y] $group
        }
    }
}

set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster [setting clock_root_buffer]] tile_clock_root]
set tile_net [odb::dbNet_create $block tile_clock]
$tile_net setSigType CLOCK
[$tile_root findITerm A] connect $root_net
[$tile_root findITerm Y] connect $tile_net
$tile_root setLocation [group_centre $branch_pins] $branch_y
$tile_root setPlacementStatus PLACED
build_branch $tile_net $branch_pins

# each SRAM gets a buffer of its own beside its clock pin, fed where the leaf buffer of the nearest
# register of its wrapper is fed; the pin takes 25 fF, which on the leaf net itself broke the slew limit
foreach sram $srams {
    set prefix [string range [$sram getName] 0 [string last . [$sram getName]]]
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set best NULL
    set best_distance inf
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq "NULL"} { error "cts: no register of [$sram getName]'s wrapper to share a clock with" }
    set leaf [[$best findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set trunk [[[$iterm getInst] findITerm A] getNet] }
    }
    set index [lsearch $srams $sram]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting sram_clock_buffer]] sram_clock_buffer_$index]
    set branch [odb::dbNet_create $block sram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $branch
    [$sram findITerm clk] connect $branch
    set box [$sram getBBox]
    set step [ord::microns_to_dbu [setting sram_clock_distance]]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {round($x) + $side * $step}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

# port budgets now count from the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# tiles clocked so that their registers' mean meets the top's own
source flow/bert_top/tile_offset.tcl
delay_register_tree $tiles $root_net $tile_root
balance_tile_clocks $tiles
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tile_offsets $tiles $reports/cts.tile_offset.rpt
report_clock_skew -setup > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
report_stage cts
save_stage

set top bert_top
set out $::env(SYNTH_DIR)
file mkdir $out

# cell libraries at the slow corner, then the tile and the SRAM
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# sources from the file list
set sources {}
set includes {}
set list [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
    } else {
        lappend sources $line
    }
}
close $list

# the hardened tile and the SRAM stay black boxes, timed by their Liberty
set options [list -top $top -blackbox lane_tile -blackbox fakeram_256x64]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options {*}$sources

# register names must survive for equivalence and the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v

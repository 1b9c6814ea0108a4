source flow/common/platform.tcl

read_lef $platform_tech_lef
foreach lef $platform_cell_lefs { read_lef $lef }
foreach lef [split [string trim $::env(EXTRACT_MACRO_LEFS)]] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the technology file gives the cuts no resistance, so they take the platform's
# per-cut values (kohm in its wire settings, ohm in the database)
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc

# the kit's extraction rules have one corner, so one file serves every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)

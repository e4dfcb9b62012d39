set start 6_final.odb
source [file join [file dirname [info script]] setup.tcl]

# the platform's rules hold a single process corner, so this one file serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/kanjira_lap.spef

puts "views: kanjira_lap.spef, [llength [[ord::get_db_block] getNets]] nets"

set start $::env(EXTRACT_DB)
source [file join [file dirname [info script]] setup.tcl]

# extraction runs in a session of its own and writes no database, because extract_parasitics rewrites every wire
# and drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)]"

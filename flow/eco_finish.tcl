# the end of the repair on the routed block (flow/eco.tcl, flow/eco_resume.tcl), once its route is clean
# the database is written ahead of the extraction, since extract_parasitics rewrites every wire and drops the router's
# patches
puts "eco: [llength [$block getInsts]] instances"
write_db $build/$eco_to.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_to.spef
foreach corner $corners {
    read_spef -corner $corner $build/$eco_to.spef
}
report_slack after

set start 4_1_global.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

# electrical repair
# both modes hold scan_en by case analysis, and repair_design leaves a constant net alone, so the case is lifted here
# to give the enable's 14,000 loads a buffer tree for shift
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

set block [ord::get_db_block]
puts "place: [llength [$block getInsts]] instances"
write_db $build/4_place.odb

# the repair's route resumed in a session of its own
# flow/eco.tcl writes 7_eco_unclean.odb (7_eco2_unclean.odb in round 2, flow/eco_round.tcl) when the route of its
# changed nets ends with violations. This session reads that database and the router's marker report, routes again
# the nets that the markers name (flow/eco_route.tcl, every other net held as it lies) and ends the round as
# flow/eco.tcl would (flow/eco_finish.tcl); with violations left it writes that database again for the next attempt.
# A fresh session is needed, because a second detailed_route in one session keeps the router's copy of the design
# from the first (flow/eco_route.tcl)
source [file join [file dirname [info script]] eco_round.tcl]
set start ${eco_to}_unclean.odb
set corners $eco_corners
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $build/reports
set attempt $::env(ECO_RESUME_ATTEMPT)
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] grt_layers.tcl]

# the signal nets that the last route's markers name, held or routed there, or those that ECO_RESUME_MARKERS names
# (the spacing markers of flow/eco_drc.py)
set markers $reports/eco_route_drc_before_$attempt.rpt
if {[info exists ::env(ECO_RESUME_MARKERS)]} {
    file copy -force $::env(ECO_RESUME_MARKERS) $markers
} else {
    file copy -force $reports/eco_route_drc.rpt $markers
}
source [file join [file dirname [info script]] eco_markers.tcl]
set eco_route_nets [eco_marker_nets $block $markers]
if {[llength $eco_route_nets] == 0} {
    error "eco_resume: no signal net is named in $markers"
}
puts "eco_resume: attempt $attempt: [llength $eco_route_nets] nets named in the markers are routed again"
puts "eco_resume: port nets without their non-default rule: [eco_port_rules $block $eco_route_nets]"

set eco_route_reports $reports
if {[catch {source [file join [file dirname [info script]] eco_route.tcl]} message]} {
    write_db $build/${eco_to}_unclean.odb
    error $message
}
file delete $build/${eco_to}_unclean.odb

# the parasitics and constraints for the report at the end, read in the order of flow/eco.tcl
source [file join [file dirname [info script]] eco_slack.tcl]
source [file join [file dirname [info script]] eco_finish.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
foreach corner $corners {
    read_spef -corner $corner $build/$eco_to.spef
}
report_slack "after, constraints read on the parasitics"
eco_slew_count after $reports/${eco_to}_slew_after.rpt

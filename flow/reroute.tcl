# detailed route of every signal net again, from the global route's guides stored with each net, after the repair
# rounds on the routed block (7_eco3 in, 7_reroute out)
# The repair rounds route their changed nets alone and hold every other net as special wiring (flow/eco_route.tcl),
# and the router checks spacing to special wiring less strictly than between its own nets: r35's sign-off found 88
# router markers and 22 deck spacing markers, each between a rerouted and a held net, and routing the marked nets
# again in the same way made more (r37: 120 deck markers, then 532 after 1,286 nets were routed again). Here every net
# is an ordinary net of one detailed route, as at the route stage, so that each spacing is checked in full. Each
# net's stored guides are those of its last global route (the route stage's, or the repair's incremental route for a
# net that the repair changed); the wires are taken up first and the router lays every net again along them.
# REROUTE_FROM and REROUTE_TO name the databases (7_eco3 and 7_reroute when unset): the chain routes every net again
# after round 3, and again after round 5's slew repair (7_eco5 in, 7_reroute2 out), whose held route left 35 corner and
# edge spacing markers in sign-off's drc windows on r39
set reroute_from 7_eco3
set reroute_to 7_reroute
if {[info exists ::env(REROUTE_FROM)]} {
    set reroute_from $::env(REROUTE_FROM)
    set reroute_to $::env(REROUTE_TO)
}
set start $reroute_from.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

set taken 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
puts "reroute: wires of $taken nets taken up"
if {[llength $unguided] > 0} {
    error "reroute: [llength $unguided] nets have no stored guide: [lrange $unguided 0 19]"
}

# FLOW_ROUTE_PASSES passes, as at the route stage; the last pass's markers are written to the reports folder
set passes $::env(FLOW_ROUTE_PASSES)
puts "reroute: $passes detailed-route passes"
detailed_route -output_drc $reports/${reroute_to}_drc.rpt -drc_report_iter_step 1 -droute_end_iter [expr {$passes - 1}] \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/${reroute_to}_antennas.txt

puts "reroute: [llength [$block getInsts]] instances, $violations violations after the last pass"
write_db $build/$reroute_to.odb

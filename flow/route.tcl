set start 6_grt.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# fill
# filler cells go in ahead of the router, and no decap: a decap cell's M1 shapes stand in the gaps beside the pins
# that the router must reach, while the static drop check takes no credit for its capacitance
# every flavor's fill is offered, because a gap takes the implant of the cells beside it
set fill {}
foreach vt {L R SL} {
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

# detailed route
# the first three passes lay every net again, about 40 to 50 minutes each here, and the later ones work only around
# the markers: r16 went from 8,655 violations after its third pass to none after its sixth
# FLOW_ROUTE_PASSES passes (make sets it, 20 unless named); the router numbers them from 0 and -droute_end_iter names
# the last. A violation report is asked for after each; the router writes one from pass 1 on (7_route_drc.rpt-N.rpt)
# and the last to 7_route_drc.rpt. The layers come from set_routing_layers, since this release refuses
# -bottom_routing_layer
set passes $::env(FLOW_ROUTE_PASSES)
puts "route: $passes detailed-route passes"
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter [expr {$passes - 1}] \
    -verbose 1

# antennas
# the kit's technology LEF states no antenna rule, so this check finds nothing to repair
check_antennas -report_file $reports/7_route_antennas.txt

puts "route: [llength [$block getInsts]] instances"
write_db $build/7_route.odb

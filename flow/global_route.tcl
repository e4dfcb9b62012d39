set start 5_cts.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $build/reports

# signal layers
# M1 carries only cell pins, and M8 and M9 only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# M2 and M3 hold the cells' pin access, so global route leaves them the most room and moves wires up: with a flat 0.25
# it loaded M2 and M3 to 45% and M7 to 1%, and detailed routing left 57,000 violations after its first pass
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

# clock wire rules
# the tree builder gives its nets double spacing, and with 2,164 clock nets the router could not clear the overflow
# around the slots' gated clocks: after 30 rounds it began to drop the rule one net at a time, ten rounds for each
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# global route
# what overflow is left after ten rounds is reported and left to the detailed router
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# the first route is kept, so that the repairs below can be tried again without pin access and routing (40 minutes)
write_db $build/6_grt_first.odb

# repair on global route parasitics
# all repairs are made on the first route's parasitics, and the block is then routed afresh: in r07 the incremental
# reroute after repair_design had not ended after 45 minutes in maze routing, while a full route ends in ten rounds
estimate_parasitics -global_routing
repair_design

# setup repair is capped at 300 moves, and the hold buffers freed, as after the tree: on r07's congested route,
# 1,000 moves took 35 minutes and gained 12 ps of the 157 ps missed (r09)
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_grt_congestion_repair.rpt \
    -verbose

# antennas
# the kit's technology LEF states no antenna rule and its library has no diode, so this check finds nothing to repair
check_antennas -report_file $reports/6_grt_antennas.txt

estimate_parasitics -global_routing
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
puts "grt: [llength [$block getInsts]] instances"
write_db $build/6_grt.odb

set start 6_1_grt.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $build/reports
source [file join [file dirname [info script]] grt_layers.tcl]

# repair on global route parasitics
# the routes are rebuilt from the guides saved with the first route
# the repairs are made on the first route's parasitics, and only the nets that they and legalization change are
# routed again: a full second route (r21) lost what the repair had won, from -63.4 ps after the repair to -219.0 ps
# on the new route, since it laid the repaired paths' nets along new detours; in r07, on an earlier floorplan, the
# incremental route after repair_design had not ended after 45 minutes
estimate_parasitics -global_routing
# the SDC is read on these parasitics, as sign-off reads it on its own: its port budgets take as reference the register
# whose clock arrives nearest the mean, and a pick on a database without parasitics can sit far from it (r27's saved
# route read hold at FF -29.4 ps with the SDC read first and +3.5 ps with it read after, run r29's record); the
# parasitics are estimated again after it, for its set_load
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# clock gates whose enables miss get their clock pins delayed, before the repair, which then sees the paths as they
# stand (flow/gate_skew.tcl): at most four BUFx2 a gate, about 20 ps each at SS
source [file join [file dirname [info script]] gate_skew.tcl]
gate_skew [clock_gates] BUFx2_ASAP7_75t_R 0.0 4

# setup repair is capped at 300 moves, and the hold buffers freed, as after the tree: on r07's congested route,
# 1,000 moves took 35 minutes and gained 12 ps of the 157 ps missed (r09)
# buffer removal stays off: in r24 one removal left a 173 um net unbuffered (95 fF, 529 ps of slew into a slot's
# after_bank register), which took the worst slack from -97.7 to -334.7 ps, and the repair never won it back
repair_timing -setup -max_iterations 300 -skip_buffer_removal -verbose

# hold buffers that the repair after the tree left on the paths that still miss setup come off
# (flow/hold_unbuffer.tcl; none in r27), the setup repair takes another round of 100 moves (r27: -54.4 to -20.4 ps on
# the repair's own figures), and the hold repair below puts back what hold needs where it leaves setup a margin of 20 ps
source [file join [file dirname [info script]] hold_unbuffer.tcl]
unbuffer_setup_paths 2000
repair_timing -setup -max_iterations 100 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
# slew and capacitance once more, on what the repairs left
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt -verbose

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

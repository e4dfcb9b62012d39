set start 5_cts.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $build/reports

source [file join [file dirname [info script]] grt_layers.tcl]

# clock wire rules
# the tree builder gives the trunk alone its double-spacing rule: with it on all 2,164 clock nets (r10) the router could
# not clear the overflow around the slots' gated clocks, and after 30 rounds began to drop the rule one net at a time
set rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr rules
    }
}
puts "grt: $rules clock nets keep the double-spacing rule"

# global route
# what overflow is left after ten rounds is reported and left to the detailed router
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# the first route is saved as a stage of its own, so that the repairs on its parasitics (6_grt) can be run again
# without pin access and routing (35 to 40 minutes)
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
puts "grt: first route of [llength [$block getInsts]] instances"
write_db $build/6_1_grt.odb

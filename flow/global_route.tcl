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
# the double-spacing rule stays on the trunk and comes off every net below a clock gate: with it on all 2,164 clock
# nets (r10), and on the 687 roots of the trunk and the gates' small trees (r14), the router could not clear the
# overflow around the slots' gated clocks and began to drop the rule one net at a time, ten rounds for each
set nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
    }
}
set cleared 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr rules
    }
}
puts "grt: $rules clock nets of the trunk keep the double-spacing rule, $cleared below the clock gates lose it"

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

set start 7_route.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# timing repair on the routed database
# the routed wires are extracted in a session of their own (flow/extract.tcl) and read once for each corner, since a
# single read leaves the fast corner's hold a few ps off; only new and resized cells move, and only the nets on their
# pins are routed again
foreach corner $corners {
    read_spef -corner $corner $build/7_route.spef
}
# the constraints are read on the extracted parasitics, as sign-off reads them: the port budgets take as reference the
# register whose clock arrives nearest the mean, and a register picked on a database without parasitics can sit far
# from it (on r27's global route hold at FF read -29.4 ps with the SDC read first, +3.5 ps with it read after the
# parasitics, on input-port paths). The parasitics are read again after it, since its set_load is timed wrongly
# until they are
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
foreach corner $corners {
    read_spef -corner $corner $build/7_route.spef
}

source [file join [file dirname [info script]] eco_slack.tcl]

report_slack before

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
# the router's incremental mode records the nets that repair changes, to route them globally at its end; every
# other net keeps its extracted parasitics, and repair_design warns that it falls back to wire load models for the
# nets it builds (EST-0027). On r13's routed block this ran through (setup -185.7 to -130.6 ps, hold -41.7 to +5.0
# ps), where repair on extracted parasitics alone crashed and repair on a fresh global route stopped with RSZ-0074
remove_fillers
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

# setup repair is capped as at the earlier stages, and the hold buffers are freed for hold repair alone
repair_design
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
report_slack "after repair"

# unchanged cells hold their places while the new and resized ones are legalized
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a changed cell are taken up, so that the router lays them again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set destroyed 0
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets taken up"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# fill goes back ahead of the router, as at the route stage
set fill {}
foreach vt {L R SL} {
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

# the nets that the route stage's last markers name are routed again too, since a held net keeps its marker: r35's
# route ended its 20 passes on one M5 spacing marker between clk and a probe address input
source [file join [file dirname [info script]] eco_markers.tcl]
set marked [eco_marker_nets $block $reports/7_route_drc.rpt]
foreach name $marked {
    dict set nets $name [$block findNet $name]
}
puts "eco: [llength $marked] nets named in the route's markers"
puts "eco: port nets without their non-default rule: [eco_port_rules $block [dict keys $nets]]"

# only the changed nets are routed, every other wire is held as it lies
set eco_route_nets [dict keys $nets]
set eco_route_reports $reports
# a route that ends with violations stops the session, and its database is kept for flow/eco_resume.tcl, which routes
# the nets named in the markers again in a session of its own
if {[catch {source [file join [file dirname [info script]] eco_route.tcl]} message]} {
    write_db $build/7_eco_unclean.odb
    error $message
}

source [file join [file dirname [info script]] eco_finish.tcl]

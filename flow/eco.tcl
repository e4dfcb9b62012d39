source [file join [file dirname [info script]] eco_round.tcl]
set start $eco_from.odb
set corners $eco_corners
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
    read_spef -corner $corner $build/$eco_from.spef
}
# the constraints are read on the extracted parasitics, as sign-off reads them: the port budgets take as reference the
# register whose clock arrives nearest the mean, and a register picked on a database without parasitics can sit far
# from it (on r27's global route hold at FF read -29.4 ps with the SDC read first, +3.5 ps with it read after the
# parasitics, on input-port paths). The parasitics are read again after it, since its set_load is timed wrongly
# until they are
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
foreach corner $corners {
    read_spef -corner $corner $build/$eco_from.spef
}

source [file join [file dirname [info script]] eco_slack.tcl]

report_slack before
eco_slew_count before $reports/${eco_to}_slew_before.rpt

# cells as routed, and the pins of each routed net
# a net keeps its wire only while it joins the same pins: repair swaps the inputs of commutative gates (RSZ-0043),
# which moves nets between pins of a cell that it does not otherwise change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed_pins [$net getName] [eco_net_pins $net]
    }
}

# repair on the extracted parasitics
# the router's incremental mode records the nets that repair changes, to route them globally at its end; every
# other net keeps its extracted parasitics, and repair_design warns that it falls back to wire load models for the
# nets it builds (EST-0027). On r13's routed block this ran through (setup -185.7 to -130.6 ps, hold -41.7 to +5.0
# ps), where repair on extracted parasitics alone crashed and repair on a fresh global route stopped with RSZ-0074
remove_fillers
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

# slew, capacitance and fanout; ports held by case analysis in the SDC can be freed for it (flow/eco_round.tcl), since
# sign-off limits the slew on nets that the case analysis holds constant
# a round that swaps threshold voltages alone (flow/eco_round.tcl) leaves this out, since it would build nets
if {$eco_repair_design} {
    foreach port $eco_design_free {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $eco_slew_margin
    foreach port $eco_design_free {
        set_case_analysis 0 [get_ports $port]
    }
    eco_slew_count "after repair_design" $reports/${eco_to}_slew_repair.rpt
}

# setup repair is capped as at the earlier stages, and the hold buffers are freed for hold repair alone
# in a round that swaps after the route (flow/eco_round.tcl), the incremental route is closed first: in r36's second
# round, repaired while it was open, 48 nets had lost their wires after 20 swaps and 11 resizes, and were routed again
proc eco_repair_timing {} {
    if {$::eco_repair_setup} {
        repair_timing -setup -setup_margin $::eco_setup_margin {*}$::eco_setup_moves -max_iterations 300 -verbose
    }
    if {$::eco_repair_hold} {
        unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
        repair_timing -hold -hold_margin 5 -verbose
        set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    }
}
# in a swap-only round the hold buffers are held: the resizer's threshold-voltage move took one (HB4xp67) to a BUFx4,
# another cell with other pin shapes (r38)
if {$eco_swap_list} {
    set hold_buffers [get_cells -quiet -hierarchical -filter "ref_name =~ HB*" *]
    if {[llength $hold_buffers] > 0} {
        set_dont_touch $hold_buffers
    }
    puts "eco: [llength $hold_buffers] hold buffers held"
}
if {$eco_swap_routed} {
    global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt
}
eco_repair_timing
report_slack "after repair"

# a cell swapped only to another threshold voltage keeps its wires: the three flavours of a cell have the same
# outline and pin shapes, which is checked here for each swap
proc eco_same_layout {old new} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
        return 0
    }
    set db [ord::get_db]
    set a [$db findMaster $old]
    set b [$db findMaster $new]
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes [lmap box [lmap pin [$mterm getMPins] {$pin getGeometry}] {
            lmap shape $box {list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]}}]
        set others [lmap box [lmap pin [$other getMPins] {$pin getGeometry}] {
            lmap shape $box {list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]}}]
        if {$shapes ne $others} {
            return 0
        }
    }
    return 1
}

# a round of threshold-voltage swaps alone (flow/eco_round.tcl) ends here: the resizer takes up the wires of the nets
# on the cells that it swaps (r38's round 4 lost the wires of 17 nets on 6 swapped cells), so the swaps are written out
# and flow/vt_apply.tcl makes them again by swapMaster on the routed database, which keeps every wire
if {$eco_swap_list} {
    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            error "eco: round $eco_round added [$inst getName], and swaps alone were asked for"
        }
        set old [dict get $before $name]
        if {$old ne $master} {
            if {![eco_same_layout $old $master]} {
                error "eco: $name went from $old to $master, which is not a threshold-voltage swap alone"
            }
            lappend swaps [list $name $old $master]
        }
    }
    set stream [open $reports/${eco_to}_swaps.tcl w]
    puts $stream "# generated by flow/eco.tcl, round $eco_round: instance, master before, master after"
    foreach swap $swaps {
        puts $stream "lappend vt_swaps [list $swap]"
    }
    close $stream
    puts "eco: round $eco_round: [llength $swaps] threshold-voltage swaps written to ${eco_to}_swaps.tcl"
    exit 0
}

# unchanged cells, and cells swapped to another threshold voltage alone, hold their places while the new and
# resized ones are legalized
set changed {}
set held {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq $master}]
    if {!$same && [dict exists $before $name] && [eco_same_layout [dict get $before $name] $master]} {
        set same 1
        lappend swapped $inst
    }
    if {$same} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: round $eco_round: [llength $changed] new or resized cells, [llength $swapped] swapped in threshold voltage alone"
set bare {}
foreach inst $swapped {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            dict set bare [$net getName] 1
        }
    }
}
puts "eco: [dict size $bare] nets on swapped cells have no wire and are routed again"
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
set repinned 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed_pins $name] && ![dict exists $nets $name] && [$net getWire] ne "NULL" &&
        [eco_net_pins $net] ne [dict get $routed_pins $name]} {
        dict set nets $name $net
        incr repinned
    }
}
puts "eco: $repinned routed nets joined other pins after repair, and are routed again"
set destroyed 0
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets taken up"
if {!$eco_swap_routed} {
    global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt
}

# fill goes back ahead of the router, as at the route stage
set fill {}
foreach vt {L R SL} {
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

# the nets that the route stage's last markers name are routed again too in round 1, since a held net keeps its
# marker: r35's route ended its 20 passes on one M5 spacing marker between clk and a probe address input. Round 1's
# database is written only once its route is clean, so round 2 has no markers to read
source [file join [file dirname [info script]] eco_markers.tcl]
set marked {}
if {$eco_round == 1} {
    set marked [eco_marker_nets $block $reports/7_route_drc.rpt]
}
foreach name $marked {
    dict set nets $name [$block findNet $name]
}
puts "eco: [llength $marked] nets named in the route's markers"
puts "eco: port nets without their non-default rule: [eco_port_rules $block [dict keys $nets]]"

# only the changed nets are routed, every other wire is held as it lies; a round that changed no net (threshold-voltage
# swaps alone) routes nothing
set eco_route_nets [dict keys $nets]
set eco_route_reports $reports
# a route that ends with violations stops the session, and its database is kept for flow/eco_resume.tcl, which routes
# the nets named in the markers again in a session of its own
if {[llength $eco_route_nets] == 0} {
    puts "eco: no net to route"
} elseif {[catch {source [file join [file dirname [info script]] eco_route.tcl]} message]} {
    write_db $build/${eco_to}_unclean.odb
    error $message
}

source [file join [file dirname [info script]] eco_finish.tcl]
eco_slew_count after $reports/${eco_to}_slew_after.rpt

set start 4_place.odb
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
read_sdc $sdc
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock wire estimate
# the tree is routed on M4 to M7, where M5 has 19 ohm/um against the platform's default clock estimate of 51
set_wire_rc -clock -layer M5

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked well apart from their flops,
# so their clock pins leave the net now and join leaf buffers of their own once the register tree stands
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            set iterm [sta::sta_to_db_pin $pin]
            lappend macro_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# clock gates at their leaves
# each gate is cloned for every cluster of up to 24 of its flops whose pins span at most 30 um of half-perimeter,
# stands at the cluster's centre and drives it alone, and the tree builder leaves the gated nets unbuffered: in r13 a
# gate feeding a subtree of its own was clocked about 300 ps ahead of its flops, and the enable paths from those flops
# lost that time. The span limit came with r29: split by count alone, 133 gated nets spanned over 30 um (up to 142 um,
# 14 flops of one slot on an ICGx4), and 1,388 clock pins behind such nets were over the clock-pin slew limit at TT,
# worst 221 ps
proc split_sinks {sinks limit span} {
    set placed [lmap iterm $sinks {list $iterm {*}[pin_centre $iterm]}]
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gated_nets {}
set gates 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    $inst swapMaster $gate_master
    set groups [split_sinks $sinks 24 [expr {30 * $dbu}]]
    lappend gated_nets [$output getName]
    incr gates
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set clone [odb::dbInst_create $block $gate_master "[$inst getName]_leaf_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_leaf_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm [lindex $groups $index] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend gated_nets [$net getName]
        incr clones
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set members [lindex $groups $index]
        set x [expr {round([mean [lmap iterm $members {lindex [pin_centre $iterm] 0}]])}]
        set y [expr {round([mean [lmap iterm $members {lindex [pin_centre $iterm] 1}]])}]
        set gate [expr {$index == 0 ? $inst : [$block findInst "[$inst getName]_leaf_$index"]}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
puts "cts: $gates clock gates, $clones clones added, each at up to 24 flops within 30 um of half-perimeter"
# the gated nets are named both as the database names them and without escapes: given the database's names alone the
# tree builder skipped 78 and gave the other 336, whose names hold brackets, trees of one or two levels (r14)
set_cts_config -skip_nets [lsort -unique [concat $gated_nets [lmap name $gated_nets {string map {\\ {}} $name}]]]

# register tree
# the trunk alone takes the double-spacing rule, since on all 2,164 clock nets it left overflow around the slots (r10)
# with BUFx12 at most, r14's latest flop sat behind twelve buffers of 25 to 49 ps over about 240 um of the strip
# (402 to 505 ps at SS), so the upper levels may take BUFx16f and BUFx24 and each leaf buffer up to 30 flops
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets \
    -apply_ndr root_only
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# the tree's buffers are legalized before any latency is measured, so that the balancing below sees them where they stay
detailed_placement
estimate_parasitics -placement

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock name and rising latency in ps at the slow corner, midway between early and late
proc latency {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
        return [list $clock [expr {[dict get $times $clock SS] * 1e12}]]
    }
    error "cts: no clock reaches [get_full_name $pin]"
}

# the clock defined on the port that drives a net
proc port_clock {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq [$bterm getName]} {
                    return [get_name $clock]
                }
            }
        }
    }
    error "cts: [$net getName] is driven by no clock port"
}

# rising latency at a net's driver, zero at a port
proc feed_latency {net} {
    set feed [driver $net]
    if {$feed eq ""} {
        return 0.0
    }
    return [lindex [latency [sta_pin $feed]] 1]
}

# the nets of the tree above the clock gates, each with its clock, its driver's latency and place
proc tree_nets {} {
    set found {}
    foreach clock [all_clocks] {
        set nets {}
        foreach source [get_property $clock sources] {
            lappend nets [[$::block findBTerm [get_full_name $source]] getNet]
        }
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set feed [driver $net]
            if {$feed ne ""} {
                lappend found [list $net [get_name $clock] [feed_latency $net] {*}[pin_centre $feed]]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend nets $output
                    }
                }
            }
        }
    }
    return $found
}

# feeds by trial
# each item is a pin to feed from the tree, the pin whose latency counts and its target latency
# every item is tried on the four tree nets within 80 um whose latency, with the delay measured on its present feed,
# comes nearest the target, one net a round for all items at once, and keeps the net that measured nearest
# a tree net takes a new pin only while it drives fewer than 30 inputs, the leaf clusters' size: without the cap the
# port pass put 52 inputs on one leaf buffer (r32, clknet_leaf_264_clk_regs, the rename lanes' predicted addresses),
# whose clock pins then read 203 ps of slew at SS on the global route, and r29's routed block had them 42 to 51 ps
# late on a leaf of 64 um
proc tree_net_room {net} {
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs < 30}]
}

proc place_feeds {items tree} {
    set tried {}
    set ranked {}
    foreach item $items {
        lassign $item iterm measured target
        lassign [latency $measured] clock now
        set delay [expr {$now - [feed_latency [$iterm getNet]]}]
        lassign [pin_centre $iterm] x y
        set scored {}
        foreach entry $tree {
            lassign $entry net net_clock time net_x net_y
            if {$net_clock eq $clock && $net ne [$iterm getNet] && abs($net_x - $x) + abs($net_y - $y) <= 80 * $::dbu} {
                lappend scored [list [expr {abs($time + $delay - $target)}] $net]
            }
        }
        lappend tried [list [list [expr {abs($now - $target)}] [$iterm getNet]]]
        lappend ranked [lrange [lsort -real -index 0 $scored] 0 3]
    }
    for {set round 0} {$round < 4} {incr round} {
        set used {}
        foreach item $items candidates $ranked {
            set candidate [lindex $candidates $round]
            if {$candidate ne "" && [tree_net_room [lindex $candidate 1]]} {
                [lindex $item 0] disconnect
                [lindex $item 0] connect [lindex $candidate 1]
            } else {
                lset candidates $round ""
            }
            lappend used $candidates
        }
        estimate_parasitics -placement
        set index 0
        foreach item $items candidates $used {
            lassign $item iterm measured target
            if {[lindex $candidates $round] ne ""} {
                lset tried $index end+1 [list [expr {abs([lindex [latency $measured] 1] - $target)}] [$iterm getNet]]
            }
            incr index
        }
    }
    # the nearest trial whose net has room, the pin's own first net otherwise
    foreach item $items trials $tried {
        [lindex $item 0] disconnect
        set chosen [lindex $trials 0 1]
        foreach trial [lsort -real -index 0 $trials] {
            if {[lindex $trial 1] eq [lindex $trials 0 1] || [tree_net_room [lindex $trial 1]]} {
                set chosen [lindex $trial 1]
                break
            }
        }
        [lindex $item 0] connect $chosen
    }
    estimate_parasitics -placement
}

# flops by clock and by the clock gate above them
proc sinks {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gate ""
        set net [$iterm getNet]
        while {[set source [driver $net]] ne ""} {
            set master [[[$source getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                set gate [$source getInst]
                break
            }
            if {![string match BUF* $master]} {
                break
            }
            set net [[[$source getInst] findITerm A] getNet]
        }
        lappend found [list {*}[latency $pin] $gate {*}[pin_centre $iterm] $iterm]
    }
    return $found
}

# clock gate balance
# the tree builder balances gated branches coarsely, up to 70 ps either side of the free flops, so every gate whose flops
# stray more than 10 ps from the free flops' mean is fed again from the tree net that brings them back to it
proc gate_offsets {} {
    set free {}
    set gated {}
    foreach sink [sinks] {
        lassign $sink clock time gate
        if {$gate eq ""} {
            dict lappend free $clock $time
        } else {
            dict lappend gated $gate $time
        }
    }
    set offsets {}
    dict for {gate times} $gated {
        set clock [lindex [latency [sta_pin [$gate findITerm CLK]]] 0]
        dict set offsets $gate [expr {[mean [dict get $free $clock]] - [mean $times]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
    set strays [llength [lsearch -all [lmap offset [dict values $offsets] {expr {abs($offset) > 10.0}}] 1]]
    puts [format "cts: %d of %d gates more than 10 ps off their clock's free flops, worst %.1f ps" $strays [dict size $offsets] $worst]
    return $offsets
}

# a second pass starts from the delays that the first one measured
set offsets [gate_offsets]
for {set pass 1} {$pass <= 2} {incr pass} {
    set items {}
    dict for {gate offset} $offsets {
        if {abs($offset) > 10.0} {
            set clock_pin [sta_pin [$gate findITerm CLK]]
            lappend items [list [$gate findITerm CLK] $clock_pin [expr {[lindex [latency $clock_pin] 1] + $offset}]]
        }
    }
    place_feeds $items [tree_nets]
    set offsets [gate_offsets]
}

# port registers
# every register on a port path of clk must stand within 5% of the period (58.8 ps) of their mean at each corner, so
# their spread is reported, and each one that no clock gate drives and that stands more than 30 ps off the mean is fed
# again from the tree net that brings it nearest the mean. On placement parasitics the tree of commit 90cea8c left
# them within 26 ps and nothing moved (r20); r13's routed tree had them up to 83 ps off
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
        [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        if {![get_property $pin is_port]} {
            dict set registers [[sta::sta_to_db_pin $pin] getInst] 1
        }
    }
    return $registers
}

proc port_offsets {registers} {
    set times {}
    foreach sink [sinks] {
        lassign $sink clock time gate x y iterm
        if {$clock eq "clk" && [dict exists $registers [$iterm getInst]]} {
            lappend times [list $iterm $time $gate]
        }
    }
    set centre [mean [lmap entry $times {lindex $entry 1}]]
    set offsets [lmap entry $times {expr {[lindex $entry 1] - $centre}}]
    set strays [llength [lsearch -all [lmap offset $offsets {expr {abs($offset) > 30.0}}] 1]]
    puts [format "cts: %d port registers about %.1f ps, %.1f to %+.1f ps off, %d more than 30 ps" [llength $times] $centre \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $strays]
    return [list $centre $times]
}

set port_set [port_registers]
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [port_offsets $port_set] centre times
    set items {}
    foreach entry $times {
        lassign $entry iterm time gate
        if {$gate eq "" && abs($time - $centre) > 30.0} {
            lappend items [list $iterm [sta_pin $iterm] $centre]
        }
    }
    place_feeds $items [tree_nets]
}
port_offsets $port_set

# macro groups
# clock pins within 5 um of each other share a leaf buffer: those of a bank's data and tag macro, which meet at the
# middle of the column, or the two of a table macro
set groups {}
foreach entry $macro_pins {
    lassign $entry iterm net
    lassign [pin_centre $iterm] x y
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net members
        lassign [pin_centre [lindex $members 0]] group_x group_y
        if {$group_net eq $net && abs($group_x - $x) < 5 * $dbu && abs($group_y - $y) < 5 * $dbu} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        lappend groups [list $net [list $iterm]]
    } else {
        lset groups $found 1 [concat $members [list $iterm]]
    }
}

# macro leaf buffers
# each group is clocked 40 to 50 ps ahead of its clock's flops within 25 um of its pins, because a macro input needs
# 50 ps of hold and a launching flop gives about 32 ps at FF
set lead 45.0
set radius [expr {25 * $dbu}]
set all_sinks [sinks]
set tree [tree_nets]
set leaves {}
set items {}
set number 0
foreach group $groups {
    lassign $group source members
    set group_x [expr {round([mean [lmap iterm $members {lindex [pin_centre $iterm] 0}]])}]
    set group_y [expr {round([mean [lmap iterm $members {lindex [pin_centre $iterm] 1}]])}]
    set clock [port_clock $source]
    set nearby {}
    foreach sink $all_sinks {
        lassign $sink sink_clock time gate x y
        if {$sink_clock eq $clock && abs($x - $group_x) < $radius && abs($y - $group_y) < $radius} {
            lappend nearby $time
        }
    }
    if {[llength $nearby] == 0} {
        error "cts: no $clock flop within 25 um of the macro clock pins at [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]"
    }

    # the buffer starts on the nearest tree net of the clock
    # a BUFx12 keeps the slew at two macro clock pins (50 fF) near 40 ps at TT
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "macro_clock_buffer_$number"]
    set output [odb::dbNet_create $block "macro_clock_$number"]
    $buffer setLocation $group_x $group_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
        $iterm connect $output
    }
    set nearest [lindex [lsort -real -index 0 [lmap entry $tree {
        lassign $entry net net_clock time x y
        if {$net_clock ne $clock} {
            continue
        }
        list [expr {abs($x - $group_x) + abs($y - $group_y)}] $net
    }]] 0 1]
    [$buffer findITerm A] connect $nearest
    set macro_pin [sta_pin [lindex $members 0]]
    lappend leaves [list $buffer $macro_pin [llength $members] $group_x $group_y [llength $nearby] [mean $nearby]]
    lappend items [list [$buffer findITerm A] $macro_pin [expr {[mean $nearby] - $lead}]]
    incr number
}

# each leaf buffer stands at its pins' centre, in the macro's halo where no row runs, so it is legalized before its
# feed is chosen: in r07 legalization after the repair moved them and left bank 3's SRAM inputs 11 ps short of hold
detailed_placement
estimate_parasitics -placement
place_feeds $items $tree
place_feeds $items $tree

foreach leaf $leaves {
    lassign $leaf buffer macro_pin count x y flop_count flops
    puts [format "cts: %d macro clock pins at %.1f %.1f um on %s, %.1f ps ahead of %d flops at %.1f ps" $count \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[[$buffer findITerm A] getNet] getName] \
        [expr {$flops - [lindex [latency $macro_pin] 1]}] $flop_count $flops]
}

# port budgets follow the tree
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# repair after the tree
# setup at SS and hold at FF, with a hold margin of 10 ps for what extraction and the fast corner's own parasitics move
# setup repair stops after 1,000 moves, because the worst paths are bound by their logic: 1,100 moves gained 6 ps
# of worst slack in 13 minutes
repair_timing -setup -max_iterations 1000 -verbose

# the kit's hold buffers give 35 ps at FF for 1.4 times the area of a BUFx2, which gives 13, so they are freed for
# hold repair alone: with BUFx2 only, the scan hops took 14,700 buffers
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# legal placement
# the moves of legalization change the wires of the repaired paths, so hold is repaired once more on the legal
# placement's estimate, where the new buffers find room beside their loads
detailed_placement
optimize_mirroring
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
puts "cts: [llength [$block getInsts]] instances"
write_db $build/5_cts.odb

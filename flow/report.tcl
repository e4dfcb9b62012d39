set stage 4_place
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set start $stage.odb
# placement is judged on ideal clocks at the slow corner, and every later stage on the tree at both corners
if {$stage ne "4_place"} {
    set corners {SS FF}
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# parasitics
switch $stage {
    4_place -
    5_cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set source "placement estimate"
    }
    6_grt {
        estimate_parasitics -global_routing
        set source "global route estimate"
    }
    default {
        # one SPEF is read for each corner, since a single read leaves the fast corner's hold a few ps off
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/$stage.spef
        foreach corner $corners {
            read_spef -corner $corner $build/$stage.spef
        }
        set source "extracted"
    }
}
# the constraints are read on the parasitics, as sign-off reads them, since the port budgets take as reference the
# register whose clock arrives nearest the mean; the parasitics are set again after them, for the SDC's set_load
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
switch $stage {
    4_place -
    5_cts { estimate_parasitics -placement }
    6_grt { estimate_parasitics -global_routing }
    default {
        foreach corner $corners {
            read_spef -corner $corner $build/$stage.spef
        }
    }
}

# timing
report_worst_slack -max > $reports/${stage}_wns.txt
report_worst_slack -min >> $reports/${stage}_wns.txt
report_tns -max >> $reports/${stage}_wns.txt
report_tns -min >> $reports/${stage}_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_endpoints.txt
if {$stage ne "4_place"} {
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
    report_clock_skew -setup > $reports/${stage}_skew.txt
    report_clock_skew -hold >> $reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# insertion delay
# rising clock arrival at every register clock pin at the slow corner, midway between early and late
set insertion {}
if {$stage ne "4_place"} {
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock_pins] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $times {
            dict lappend insertion $clock [expr {[dict get $corners SS] * 1e12}]
        }
    }
    if {[dict size $insertion] == 0} {
        error "report: no clock arrival at any register"
    }
}

# violations by the top-level blocks they start and end in
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
    set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    regsub {\[\d+\]} $from {[*]} from
    regsub {\[\d+\]} $to {[*]} to
    set slack [sta::time_sta_ui [$path slack]]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
set summary [open $reports/${stage}_violations.txt w]
puts $summary [format "%-60s %10s %12s" "start -> end" endpoints "worst (ps)"]
foreach entry [lsort -real -index 2 [lmap {key value} $groups {list $key {*}$value}]] {
    lassign $entry key count worst
    puts $summary [format "%-60s %10d %12.1f" $key $count $worst]
}
close $summary

# size
# taps, fill and decap cells are physical only and are not counted
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "cells %d (taps, fill and decap left out), %.1f um2" $cells $cell_area]
puts $summary [format "macros %.1f um2" $macro_area]
puts $summary [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$stage eq "4_place"} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts $summary [format "setup wns %.1f ps, tns %.1f ps (SS, 5%% derates, 35 ps uncertainty, ideal clocks)" $wns $tns]
} else {
    foreach {corner side} {SS max FF min} {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $summary [format "%s wns %.1f ps, tns %.1f ps (%s, 5%% derates, %s parasitics, propagated clocks)" \
            [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns $corner $source]
    }
}

dict for {clock values} $insertion {
    puts $summary [format "insertion delay %s %.1f to %.1f ps, mean %.1f ps over %d clock pins (SS)" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
}

# global route overflow, from the stage's own log
if {$stage ne "4_place" && $stage ne "5_cts"} {
    set log [open $build/logs/6_grt.log]
    set overflow ""
    foreach line [split [read $log] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    close $log
    if {$overflow eq ""} {
        error "report: no congestion table in $build/logs/6_grt.log"
    }
    puts $summary "global route overflow $overflow (last congestion table of the stage)"
}

# detailed route violations, from the router's last report
if {$stage ni {4_place 5_cts 6_grt}} {
    set drc [open $reports/7_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
    puts $summary "detailed route violations $violations"
}
close $summary
puts "report: [join [split [string trim [read [open $reports/${stage}_summary.txt]]] \n] {; }]"

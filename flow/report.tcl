set start 4_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
estimate_parasitics -placement
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# timing at the slow corner
report_worst_slack -max > $reports/4_place_wns.txt
report_wns >> $reports/4_place_wns.txt
report_tns >> $reports/4_place_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/4_place_endpoints.txt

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
set summary [open $reports/4_place_violations.txt w]
puts $summary [format "%-60s %10s %12s" "start -> end" endpoints "worst (ps)"]
foreach entry [lsort -real -index 2 [lmap {key value} $groups {list $key {*}$value}]] {
    lassign $entry key count worst
    puts $summary [format "%-60s %10d %12.1f" $key $count $worst]
}
close $summary

# size
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "cells %d (taps left out), %.1f um2" $cells $cell_area]
puts $summary [format "macros %.1f um2" $macro_area]
puts $summary [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup wns %.1f ps, tns %.1f ps (SS, 5%% derates, 35 ps uncertainty, ideal clocks)" $wns $tns]
close $summary
puts "report: [join [split [string trim [read [open $reports/4_place_summary.txt]]] \n] {; }]"

set start 4_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
set block [ord::get_db_block]
set reports $build/reports

# a floorplan is judged by global route on the placed database, with the route stage's layers and adjustments and
# without the clock tree; the database is not written
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/4_probe_congestion.rpt -verbose

# overflow by 20 um tile, from the congestion report, which gives one box for each overflowing global-route cell
set tiles {}
set total 0
set report [open $reports/4_probe_congestion.rpt]
set overflow 0
foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
        continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
        set tile [list [expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]]
        dict incr tiles $tile $overflow
        incr total $overflow
        set overflow 0
        continue
    }
    if {![regexp {^\s*$|^violation type:|^\s*srcs:} $line]} {
        error "probe: unparsed line in the congestion report: $line"
    }
}
close $report
# the twelve worst tiles
set ranked [lsort -integer -decreasing -index 1 [lmap tile [dict keys $tiles] {list $tile [dict get $tiles $tile]}]]
foreach entry [lrange $ranked 0 11] {
    lassign $entry tile overflow
    puts [format "probe: tile x %3d-%3d y %3d-%3d um: overflow %d" [lindex $tile 0] [expr {[lindex $tile 0] + 20}] \
        [lindex $tile 1] [expr {[lindex $tile 1] + 20}] $overflow]
}
puts "probe: $total tracks of overflow in the congestion report"

# the strip's profile on the placed database
source [file join [file dirname [info script]] profile.tcl]

# the router's own rule check (drt::check_drc) over the whole die of a repaired database (DRC_DB in, DRC_OUT a folder),
# in vertical strips, with every net checked as an ordinary net: the repair's route holds every other net as special wiring, and
# the router checks spacing against special wiring less strictly than between its own nets. Each strip's markers are
# written in the router's marker format, which flow/eco_markers.tcl reads, and counted
set start $::env(DRC_DB)
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set strips 8
set width [expr {([$die xMax] - [$die xMin] + $strips - 1) / $strips}]
set total 0
set all [open $::env(DRC_OUT)/router_markers.rpt w]
for {set i 0} {$i < $strips} {incr i} {
    set x1 [expr {[$die xMin] + $i * $width}]
    set x2 [expr {min($x1 + $width, [$die xMax])}]
    set file $::env(DRC_OUT)/router_strip_$i.rpt
    file delete $file
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $file -marker_name flow
    if {![file exists $file]} {
        error "drc_check: strip $i wrote no report"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    # only markers between two signal nets are kept: on r35's final block the check reported 1,872 markers, 1,606 of
    # them naming a single net, where the main route's last pass had reported one marker, and 266 between two nets;
    # the repair's route, which holds the other nets, leaves markers between two nets
    set kept 0
    set all_markers [regexp -all -line -inline {^violation type:.*\n\s*srcs:.*\n\s*bbox.*$} $text]
    foreach marker $all_markers {
        if {[regexp -all {net:} [lindex [split $marker "\n"] 1]] >= 2} {
            puts $all $marker
            incr kept
        }
    }
    puts "drc_check: strip $i: [llength $all_markers] markers, $kept between two nets"
    incr total $kept
}
close $all
puts "drc_check: $total router markers between two nets over the die"

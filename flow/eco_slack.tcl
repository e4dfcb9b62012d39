# setup at SS and hold at every corner loaded, worst and total, for the repair on the routed block (flow/eco.tcl,
# flow/eco_resume.tcl)
proc report_slack {label} {
    set checks {max SS}
    foreach corner $::corners {
        lappend checks min $corner
    }
    foreach {side corner} $checks {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "eco: %s %s wns %.1f ps, tns %.1f ps at %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
            $wns $tns $corner]
    }
}

# pins over their slew limit at any loaded corner, counted from report_check_types into a report of the round's own
proc eco_slew_count {label file} {
    report_check_types -max_slew -violators -digits 1 > $file
    set stream [open $file]
    set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
    close $stream
    puts "eco: $label $count pins over their slew limit ([file tail $file])"
}

set view $::env(CHECK_SDC)
set name [file tail $view]
set failures 0
proc fail {message} {
    puts "check_sdc_view: FAIL $message"
    incr ::failures
}

# nothing of the sign-off installation, which an integrator does not have
set file [open $view]
set text [read $file]
close $file
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $text] >= 0} {
        fail "$name names $word"
    }
}
if {$failures > 0} {
    exit 1
}

# the kit's cells and macros at the three corners, and the hand-off netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS TT FF}
define_corners {*}$corners
suppress_msg 1212
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design kanjira_lap

# the view alone, with every file that it opens recorded and every message kept
set opened {}
foreach command {source load ::sta::include_file} {
    trace add execution $command enter {apply {{call operation} {lappend ::opened [lindex $call 1]}}}
}
sta::redirect_string_begin
set status [catch {read_sdc $view} message]
set messages [sta::redirect_string_end]
foreach command {source load ::sta::include_file} {
    trace remove execution $command enter {apply {{call operation} {lappend ::opened [lindex $call 1]}}}
}
if {$status} {
    fail "$name does not read: $message"
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "$name: $line"
    }
}
foreach file $opened {
    if {$file ne [file nativename $view]} {
        fail "$name opens $file"
    }
}
if {$failures > 0} {
    exit 1
}

# what the view sets, against what the constraints set on the final database
proc commands {path} {
    set file [open $path]
    set counts {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(#|\s*$)} $line]} {
            dict incr counts $line
        }
    }
    close $file
    return $counts
}
write_sdc -no_timestamp $::env(CHECK_WRITTEN)
set written [commands $::env(CHECK_WRITTEN)]
set database [commands $::env(CHECK_DATABASE_SDC)]
set missing [dict keys [dict filter $database script {line count} {expr {![dict exists $written $line] || [dict get $written $line] < $count}}]]
set extra [dict keys [dict filter $written script {line count} {expr {![dict exists $database $line] || [dict get $database $line] < $count}}]]
if {[dict size $database] == 0} {
    fail "$::env(CHECK_DATABASE_SDC) sets nothing"
}
if {[llength $missing] > 0} {
    fail "$name lacks [llength $missing] commands that the constraints set on the database, first: [lindex $missing 0]"
}
if {[llength $extra] > 0} {
    fail "$name sets [llength $extra] commands that the constraints do not set on the database, first: [lindex $extra 0]"
}
if {$failures > 0} {
    exit 1
}
puts "check_sdc_view: $name reads alone, without a warning, and sets the [dict size $written] commands that the constraints set on the database"
puts "check_sdc_view: PASS"

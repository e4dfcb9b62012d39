set corner $::env(CHECK_CORNER)
set report $::env(CHECK_TIMING)
set failures 0
proc fail {message} {
    puts "check_model_timing: FAIL $message"
    incr ::failures
}

# bit-level pins of a Liberty cell
proc liberty_pins {cell} {
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set pins [$member name] $member
            }
            $members finish
        } else {
            dict set pins [$port name] $port
        }
    }
    $ports finish
    return $pins
}

# one model to a session, because report_clock_latency gives the first corner's internal latency at every corner
read_liberty $::env(CHECK_LIBERTY)
set cell [lindex [sta::get_lib_cells kanjira_lap_$corner/kanjira_lap] 0]
if {$cell eq ""} {
    puts "check_model_timing: FAIL $::env(CHECK_LIBERTY) holds no cell kanjira_lap_$corner/kanjira_lap"
    exit 1
}

# a wrapper that instantiates the model and brings every pin out to a port of its own
set names {}
set declarations {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus_bit]} {
        continue
    }
    set range ""
    if {[$port is_bus]} {
        regexp {\[\d+:\d+\]} [$port bus_name] range
    }
    lappend names [$port name]
    lappend declarations "    [sta::liberty_port_direction $port] $range [$port name];"
}
$ports finish
set file [file tempfile wrapper kanjira_lap_wrapper.v]
puts $file "module wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "    kanjira_lap block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
file delete $wrapper
link_design wrapper

# each pin against the clock of its arcs, at the load of the block's constraints
set related {}
foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {setup hold {Reg Clk to Q}}} {
        dict set related [[$arc_set to] name] [[$arc_set from] name]
    }
}
set periods {clk 1176 ring_clk 10000}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
dict for {name clock} $related {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# insertion delay from the model's clock tree paths
set out [open $report w]
puts $out "# port timing of kanjira_lap at $corner as its Liberty model gives it, written by scripts/check_model_timing.tcl"
puts $out "# ps and fF; setup and hold against the rising edge of the related clock at the block's pin, clock to out into 5 fF"
puts $out [format "%-8s %-6s %9s %9s %9s %9s" clock corner rise_min rise_max fall_min fall_max]
set summary [list summary $corner]
foreach clock {clk ring_clk} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 2
    set text [sta::redirect_string_end]
    set values [regexp -all -inline -line {^\s*([\d.]+)\s+([\d.]+)\s+internal clock latency$} $text]
    # the report leaves the line out where the model's clock tree paths are zero
    if {[llength $values] != 6} {
        puts "check_model_timing: FAIL $clock has no insertion delay in the model:\n$text"
        exit 1
    }
    lassign $values - rise_min rise_max - fall_min fall_max
    puts $out [format "%-8s %-6s %9.1f %9.1f %9.1f %9.1f" $clock $corner $rise_min $rise_max $fall_min $fall_max]
    lappend summary $clock $rise_max
}

# figures by port group
puts $out ""
puts $out [format "%-6s %-16s %-8s %-9s %5s %5s %8s %8s %8s %8s %8s" corner port clock direction bits timed setup hold out_max out_min cap_max]
set groups {}
foreach name [lsort -dictionary [dict keys [liberty_pins $cell]]] {
    set port [$cell find_liberty_port $name]
    # a bus whose bits run on both clocks makes a group for each
    set clock [expr {[dict exists $related $name] ? [dict get $related $name] : "-"}]
    set group [list [regsub {\[\d+\]$} $name {}] $clock]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create direction [sta::liberty_port_direction $port] bits 0 timed 0 \
            setup {} hold {} out_max {} out_min {} cap {}]
    }
    dict with groups $group {
        incr bits
        lappend cap [sta::liberty_port_property $port capacitance]
        if {$clock ne "-"} {
            incr timed
            # a path end lives only until the next search, so each is read at once
            # the resets have no hold arc, so they have no early path either
            if {$direction eq "input"} {
                set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
                lappend setup [expr {[dict get $periods $clock] - [get_property $path slack]}]
                set path [lindex [find_timing_paths -from [get_ports $name] -path_delay min] 0]
                if {$path ne ""} {
                    lappend hold [expr {-[get_property $path slack]}]
                }
            } else {
                set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
                lappend out_max [sta::time_sta_ui [$path data_arrival_time]]
                set path [lindex [find_timing_paths -to [get_ports $name] -path_delay min] 0]
                lappend out_min [sta::time_sta_ui [$path data_arrival_time]]
            }
        }
    }
}
set outputs {}
dict for {group figures} $groups {
    dict with figures {
        set row [list $corner {*}$group $direction $bits $timed]
        foreach {values pick} [list $setup max $hold max $out_max max $out_min min $cap max] {
            lappend row [expr {[llength $values] ? [format %.1f [tcl::mathfunc::$pick {*}$values]] : "-"}]
        }
        lappend outputs {*}$out_max
    }
    puts $out [format "%-6s %-16s %-8s %-9s %5d %5d %8s %8s %8s %8s %8s" {*}$row]
}
if {![llength $outputs]} {
    puts "check_model_timing: FAIL no output has a clock-to-out path"
    exit 1
}
lappend summary clock_to_out [format %.1f [tcl::mathfunc::max {*}$outputs]]
puts $out ""
puts $out [join $summary]
close $out

# a faster corner gives shorter insertion and clock-to-out delays than the next slower one
if {[info exists ::env(CHECK_SLOWER)]} {
    set file [open $::env(CHECK_SLOWER)]
    set slower [lsearch -inline -regexp [split [read $file] "\n"] {^summary }]
    close $file
    if {![regexp {^summary (\S+) (clk \S+ ring_clk \S+ clock_to_out \S+)$} $slower -> slow_corner limits]} {
        puts "check_model_timing: FAIL no summary line in $::env(CHECK_SLOWER)"
        exit 1
    }
    foreach {figure value} [lrange $summary 2 end] {
        set limit [dict get $limits $figure]
        if {$value >= $limit} {
            fail [format "%s is not faster than %s: %s %.1f ps against %.1f ps" $corner $slow_corner $figure $value $limit]
        }
    }
}

puts "check_model_timing: [join [lrange $summary 1 end]] (ps)"
if {$failures > 0} {
    puts "check_model_timing: FAIL ($failures)"
    exit 1
}
puts "check_model_timing: PASS"

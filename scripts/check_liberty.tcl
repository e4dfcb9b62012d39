read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "check_liberty: FAIL $message"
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

# what the model must time at each port
# scan_en is held by case analysis in func mode and the resets have no hold check, so neither is asked of them
set needs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $name in {scan_en clk ring_clk}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength [$net getITerms]] == 0} {
            continue
        }
        dict set needs $name [expr {$name in {rst_n ring_rst_n} ? {setup} : {setup hold}}]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver ne "" && ![string match TIE* [$driver getName]]} {
            dict set needs $name {{Reg Clk to Q}}
        }
    }
}

foreach {corner file} $::env(CHECK_LIBERTY) {
    if {[catch {read_liberty $file} message]} {
        fail "$file does not parse: $message"
        continue
    }
    set library [sta::find_liberty kanjira_lap_$corner]
    if {$library eq "NULL"} {
        fail "$file holds no library kanjira_lap_$corner"
        continue
    }
    set cell [$library find_liberty_cell kanjira_lap]
    if {$cell eq "NULL"} {
        fail "kanjira_lap_$corner has no cell kanjira_lap"
        continue
    }

    # pins against the database
    set pins [liberty_pins $cell]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            fail "$corner: port $name is no pin of the model"
            continue
        }
        set direction [sta::liberty_port_direction [dict get $pins $name]]
        if {[$bterm getSigType] ni {POWER GROUND} && $direction ne [string tolower [$bterm getIoType]]} {
            fail "$corner: $name is an $direction in the model and [$bterm getIoType] in the database"
        }
        dict unset pins $name
    }
    foreach name [dict keys $pins] {
        fail "$corner: pin $name of the model is no port of the database"
    }

    # arcs by the pin they end on
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [[$arc_set to] name] [$arc_set role]
    }
    foreach clock {clk ring_clk} {
        set port [$cell find_liberty_port $clock]
        if {$port eq "NULL" || ![sta::liberty_port_property $port is_clock]} {
            fail "$corner: $clock is not a clock pin"
        }
        foreach role {{min clock tree path} {max clock tree path}} {
            if {![dict exists $arcs $clock] || $role ni [dict get $arcs $clock]} {
                fail "$corner: $clock has no $role"
            }
        }
    }
    set timed 0
    dict for {name roles} $needs {
        set missing {}
        foreach role $roles {
            if {![dict exists $arcs $name] || $role ni [dict get $arcs $name]} {
                lappend missing $role
            }
        }
        if {[llength $missing]} {
            fail "$corner: $name has no [join $missing { or }] arc"
        } else {
            incr timed
        }
        set port [$cell find_liberty_port $name]
        if {$port ne "NULL" && [sta::liberty_port_direction $port] eq "input" && [sta::liberty_port_property $port capacitance] <= 0} {
            fail "$corner: input $name has no capacitance"
        }
    }
    puts "check_liberty: $corner [llength [$cell timing_arc_sets]] arc sets, $timed of [dict size $needs] ports timed as the netlist needs"
}

if {$failures > 0} {
    puts "check_liberty: FAIL ($failures)"
    exit 1
}
puts "check_liberty: PASS"

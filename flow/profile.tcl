# the strip's profile along x: placed density, nets across each cut against the horizontal tracks there, the units'
# spans and the stream slots' crossing nets by kind; sourced with a placed or routed block loaded
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_height [expr {double([$core dy]) / $dbu}]

proc unit_of {name} {
    if {![string match */* $name]} {
        return top
    }
    set unit [lindex [split $name /] 0]
    regsub {^(g_\w+)\\?\[\d+\\?\]\.} $unit {\1[*].} unit
    return $unit
}

# slot labels
# a slot's registers carry g_slot[N] in their names; each unnamed gate takes the labels of the registers it feeds,
# so a gate that feeds several slots is broadcast logic and one that feeds only the array's own registers is gather logic
set label {}
set sequential {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set label $inst [list [unit_of $name]]
        dict set sequential $inst 1
        continue
    }
    if {[regexp {^u_slots/g_slot\\?\[(\d+)\\?\]\.} $name -> slot]} {
        set own "slot$slot"
    } elseif {[string match u_slots/* $name]} {
        set own array
    } else {
        set own [unit_of $name]
    }
    if {[$master isSequential] || $own ne "array" || [string match TAPCELL* [$master getName]]} {
        dict set label $inst [list $own]
        dict set sequential $inst 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set work [dict keys $sequential]
while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
        set labels [dict get $label $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || [dict exists $sequential $driver]} {
                continue
            }
            set old [expr {[dict exists $label $driver] ? [dict get $label $driver] : {}}]
            set new [lsort -unique [concat $old $labels]]
            if {[llength $new] > 3} {
                set new [lrange $new 0 2]
            }
            if {$new ne $old} {
                dict set label $driver $new
                lappend next $driver
            }
        }
    }
    set work [lsort -unique $next]
}

proc kind_of {labels} {
    set slots [lsearch -all -inline -glob $labels slot*]
    if {[llength $slots] > 1} {
        return broadcast
    }
    if {[llength $slots] == 1 && [llength $labels] == 1} {
        return [lindex $slots 0]
    }
    if {[llength $slots] == 1} {
        return gather
    }
    if {$labels eq "array"} {
        return array
    }
    return [lindex $labels 0]
}

# units and slots by area, with the x of their area's 10th, 50th and 90th percentiles
set spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set unit [unit_of [$inst getName]]
    if {$unit eq "u_slots"} {
        set labels [expr {[dict exists $label $inst] ? [dict get $label $inst] : {array}}]
        set unit "u_slots [kind_of $labels]"
        regsub {slot\d+$} $unit {slot} unit
    }
    dict lappend spans $unit [list $x $area]
}
foreach unit [lsort [dict keys $spans]] {
    set cells [lsort -real -index 0 [dict get $spans $unit]]
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 1]}]
    }
    set sum 0.0
    set marks {}
    set quantiles {0.1 0.5 0.9}
    foreach cell $cells {
        set sum [expr {$sum + [lindex $cell 1]}]
        while {[llength $quantiles] > 0 && $sum >= [lindex $quantiles 0] * $total} {
            lappend marks [format %.0f [lindex $cell 0]]
            set quantiles [lrange $quantiles 1 end]
        }
    }
    puts [format "profile: unit %-22s %6d cells %8.1f um2  x %s um" $unit [llength $cells] $total [join $marks /]]
}

# placed density by 20 um of x
# cell area over the row area of the column that no macro or halo takes
set bin 20.0
set bins [expr {int(ceil(double([$core dx]) / $dbu / $bin))}]
for {set i 0} {$i < $bins} {incr i} {
    set cell_area($i) 0.0
    set free_area($i) [expr {min($bin, double([$core dx]) / $dbu - $i * $bin) * $core_height}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin] - $core_x0) / $dbu}]
    set x1 [expr {double([$box xMax] - $core_x0) / $dbu}]
    set height [expr {double([$box getDY]) / $dbu}]
    if {[$master isBlock]} {
        set halo 2.0
        set x0 [expr {$x0 - $halo}]
        set x1 [expr {$x1 + $halo}]
        set height [expr {$height + 2 * $halo}]
    }
    for {set i [expr {max(0, int($x0 / $bin))}]} {$i < $bins && $i * $bin < $x1} {incr i} {
        set overlap [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
        if {[$master isBlock]} {
            set free_area($i) [expr {$free_area($i) - $overlap * $height}]
        } else {
            set cell_area($i) [expr {$cell_area($i) + $overlap * $height}]
        }
    }
}
set line {}
for {set i 0} {$i < $bins} {incr i} {
    lappend line [format "%d:%.0f%%" [expr {int($i * $bin)}] [expr {100.0 * $cell_area($i) / max(1.0, $free_area($i))}]]
}
puts "profile: density by 20 um of x [join $line { }]"

# horizontal tracks at a cut
# tracks of M2, M4 and M6 over the core's height, less those that a macro covers at that x, each layer derated by
# the global route's adjustment of grt_layers.tcl
set tech [[ord::get_db] getTech]
set adjustment {M2 0.6 M4 0.15 M6 0.15}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
proc tracks_at {x} {
    set total 0.0
    foreach {layer_name adjust} $::adjustment {
        set layer [$::tech findLayer $layer_name]
        set grid [$::block findTrackGrid $layer]
        set count 0
        foreach y [$grid getGridY] {
            if {$y < [$::core yMin] || $y > [$::core yMax]} {
                continue
            }
            incr count
        }
        set blocked 0
        foreach box $::macro_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $layer_name ne "M6"} {
                set blocked [expr {$blocked + [$box getDY] / [lindex [$grid getGridPatternY 0] 2]}]
            }
        }
        set total [expr {$total + ($count - $blocked) * (1.0 - $adjust)}]
    }
    return $total
}

# nets across each 25 um cut, and the slots' nets across the busiest cut by kind
set cuts {}
for {set x 25} {$x < double([$core dx]) / $dbu} {set x [expr {$x + 25}]} {
    lappend cuts $x
    set crossing($x) 0
}
set kinds {}
set busiest 0
set hpwl 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {$hpwl + double([$box dx] + [$box dy]) / $dbu}]
    set x0 [expr {double([$box xMin] - $core_x0) / $dbu}]
    set x1 [expr {double([$box xMax] - $core_x0) / $dbu}]
    foreach x $cuts {
        if {$x0 < $x && $x1 > $x} {
            incr crossing($x)
        }
    }
}
set line {}
foreach x $cuts {
    set tracks [tracks_at [expr {$core_x0 + $x * $dbu}]]
    lappend line [format "%d:%d/%.0f" $x $crossing($x) $tracks]
    if {$busiest == 0 || $crossing($x) > $crossing($busiest)} {
        set busiest $x
    }
}
puts "profile: nets/derated horizontal tracks by cut [join $line { }]"
puts [format "profile: half-perimeter wire %.0f um" $hpwl]

set cut [expr {$core_x0 + $busiest * $dbu}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$net getTermBBox]
    if {!([$box xMin] < $cut && [$box xMax] > $cut)} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        dict incr kinds clock
        continue
    }
    set driver [driver_of $net]
    set source [expr {$driver eq "" ? "port" : [kind_of [dict get $label $driver]]}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend sinks [kind_of [expr {[dict exists $label $inst] ? [dict get $label $inst] : {array}}]]
    }
    if {[llength [$net getBTerms]] > 0 && $driver ne ""} {
        lappend sinks port
    }
    set sinks [lsort -unique $sinks]
    set slot_sinks [lsearch -all -inline -glob $sinks slot*]
    set touches_slots [expr {[string match slot* $source] || $source in {broadcast gather array} || [llength $slot_sinks] > 0 || [lsearch -exact $sinks broadcast] >= 0 || [lsearch -exact $sinks gather] >= 0 || [lsearch -exact $sinks array] >= 0}]
    if {!$touches_slots} {
        set kind "other units"
    } elseif {[string match slot* $source] && $sinks eq [list $source]} {
        set kind "slot: within one slot"
    } elseif {[string match slot* $source] && [llength $slot_sinks] > 0 && [lsearch -exact $slot_sinks $source] < 0 || [llength $slot_sinks] > 1 && [string match slot* $source]} {
        set kind "slot to slot"
    } elseif {[string match slot* $source] || $source eq "gather"} {
        set kind "gather: slot outputs toward lanes and pick"
    } elseif {$source eq "broadcast" || [llength $slot_sinks] > 1 || [lsearch -exact $sinks broadcast] >= 0} {
        set kind "broadcast: inputs to several slots"
    } elseif {[llength $slot_sinks] == 1} {
        set kind "into one slot"
    } else {
        set kind "array registers and outputs"
    }
    dict incr kinds $kind
}
foreach kind [lsort [dict keys $kinds]] {
    puts [format "profile: cut x %d um: %-44s %5d nets" $busiest $kind [dict get $kinds $kind]]
}

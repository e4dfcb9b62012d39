# slot bands: a fence for each stream slot during global placement
# NOT in the chain: no stage sources this file. Run r22 sourced it from global_place.tcl around global_placement
# (runs/r22_slot_bands.rst), with the fences taken off again after global placement, and its placement stage failed
#
# why: left free, the placer lays the twelve slots along some 180 um of the strip, and their own nets (1,819 of the
# 3,244 that cross x = 150 um) use up the horizontal tracks while the vertical layers carry 37% of their capacity
# (r11); the global route then detours, and setup read 470 ps worse on it than on the placement estimate (r10, r11).
# Each slot here takes a band across the slot array's width, one above the other over the strip's height, so that a
# broadcast to every slot or a gather from every slot runs up and down the array on the vertical layers, and a
# slot's own nets stay inside its band.
#
# a cell of u_slots belongs to slot k when its name says so (g_slot[k]) or, for a gate that synthesis named alone,
# when the cells it shares a net of few pins with belong to k, found by rounds of majority vote; a cell with no
# majority (the gathers, the claim and pick arbitration, the broadcast registers) stays outside every band

proc slot_bands_assign {block slots rounds max_pins} {
    set label {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_slots/* $name]} {
            continue
        }
        if {[regexp {g_slot\\?\[(\d+)\\?\]} $name -> slot]} {
            dict set label $inst $slot
        } else {
            dict set label $inst -1
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set changes 0
        set next $label
        dict for {inst slot} $label {
            if {$slot >= 0} {
                continue
            }
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > $max_pins} {
                    continue
                }
                foreach other $pins {
                    set peer [$other getInst]
                    if {$peer ne $inst && [dict exists $label $peer]} {
                        set s [dict get $label $peer]
                        if {$s >= 0} {
                            dict incr votes $s
                        }
                    }
                }
            }
            if {[dict size $votes] == 0} {
                continue
            }
            set best -1
            set best_count 0
            set total 0
            dict for {s count} $votes {
                incr total $count
                if {$count > $best_count} {
                    set best $s
                    set best_count $count
                }
            }
            # a clear majority only: a cell fed by several slots is a gather or an arbiter
            if {$best_count * 3 >= $total * 2} {
                dict set next $inst $best
                incr changes
            }
        }
        set label $next
        if {$changes == 0} {
            break
        }
    }
    return $label
}

proc slot_bands_make {block label slots x0 x1 y0 y1 gap} {
    set dbu [$block getDefUnits]
    set row [expr {int(round(0.270 * $dbu))}]
    set x0 [expr {int(round($x0 * $dbu))}]
    set x1 [expr {int(round($x1 * $dbu))}]
    set y0 [expr {int(round($y0 * $dbu))}]
    set y1 [expr {int(round($y1 * $dbu))}]
    set gap_rows [expr {int(round($gap * $dbu / $row))}]
    set rows [expr {($y1 - $y0) / $row}]
    set band_rows [expr {($rows - ($slots - 1) * $gap_rows) / $slots}]
    set groups {}
    for {set slot 0} {$slot < $slots} {incr slot} {
        # slot 0 at the north edge, as the rename ports' registers are listed from the north
        set top [expr {$y1 - $slot * ($band_rows + $gap_rows) * $row}]
        set bottom [expr {$top - $band_rows * $row}]
        set region [odb::dbRegion_create $block slot_band_$slot]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $bottom $x1 $top
        dict set groups $slot [odb::dbGroup_create $region slot_group_$slot]
    }
    set counts {}
    set area {}
    dict for {inst slot} $label {
        if {$slot < 0} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        [dict get $groups $slot] addInst $inst
        dict incr counts $slot
        dict set area $slot [expr {[dict exists $area $slot] ? [dict get $area $slot] : 0.0}]
        dict set area $slot [expr {[dict get $area $slot] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set band_area [expr {double($x1 - $x0) * $band_rows * $row / ($dbu * $dbu)}]
    for {set slot 0} {$slot < $slots} {incr slot} {
        set n [expr {[dict exists $counts $slot] ? [dict get $counts $slot] : 0}]
        set a [expr {[dict exists $area $slot] ? [dict get $area $slot] : 0.0}]
        puts [format "bands: slot %d, %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $slot $n $a $band_area [expr {100.0 * $a / $band_area}]]
    }
    return [dict values $groups]
}

proc slot_bands_remove {block} {
    foreach region [$block getRegions] {
        if {[string match slot_band_* [$region getName]]} {
            foreach group [$region getGroups] {
                foreach inst [$group getInsts] {
                    $group removeInst $inst
                }
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
    }
}

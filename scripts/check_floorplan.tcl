read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}
proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set halo [expr {int(2.0 * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
set property [odb::dbDoubleProperty_find $block start_cell_area]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
if {$property eq "NULL"} {
    fail "no netlist area recorded by the floorplan"
} else {
    set start [expr {100.0 * ($macro_area + [$property getValue]) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
    if {abs($start - 52.0) > 0.25} {
        fail [format "starting utilization %.2f%%, not 52%%" $start]
    }
}

# macros: 8 bank columns of a data macro over a tag macro, and a row of 4 table macros
set banks {}
set tables {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64" && [regexp {bank\\?\[?_?(\d+)} $name -> bank]} {
        dict set banks $bank [expr {[regexp -nocase tag $name] ? "tag" : "data"}] $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend tables $inst
    }
}
if {[llength $macros] != 20 || [dict size $banks] != 8 || [llength $tables] != 4} {
    fail "found [llength $macros] macros, [dict size $banks] banks and [llength $tables] tables"
}

# pin side of a macro, from its placed signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set left 0
    set right 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr left
        } else {
            incr right
        }
    }
    if {$left > 0 && $right > 0} {
        return mixed
    }
    return [expr {$left > 0 ? "left" : "right"}]
}

# the channel that a pin edge faces must hold rows and no other macro
proc faces_channel {inst side} {
    set box [$inst getBBox]
    set depth [expr {2 * $::halo + $::dbu}]
    if {$side eq "left"} {
        set channel [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    }
    if {[lindex $channel 0] < [$::core xMin] || [lindex $channel 2] > [$::core xMax]} {
        return 0
    }
    foreach other $::macros {
        if {$other ne $inst && [overlaps $channel [rect [$other getBBox]]]} {
            return 0
        }
    }
    foreach row [$::block getRows] {
        if {[overlaps $channel [rect [$row getBBox]]]} {
            return 1
        }
    }
    return 0
}

set previous_x -1
foreach bank [lsort -integer [dict keys $banks]] {
    if {![dict exists $banks $bank data] || ![dict exists $banks $bank tag]} {
        fail "bank $bank lacks a data or a tag macro"
        continue
    }
    set data [dict get $banks $bank data]
    set tag [dict get $banks $bank tag]
    if {[[$data getBBox] xMin] != [[$tag getBBox] xMin] || [[$data getBBox] yMin] <= [[$tag getBBox] yMin]} {
        fail "bank $bank is not a column with its data macro above its tag macro"
    }
    if {[[$tag getBBox] xMin] <= $previous_x} {
        fail "bank $bank does not lie east of bank [expr {$bank - 1}]"
    }
    set previous_x [[$tag getBBox] xMin]
    foreach inst [list $data $tag] {
        set side [pin_side $inst]
        if {$side ne "left" || ![faces_channel $inst $side]} {
            fail "[$inst getName] ([$inst getOrient]) has its pins on the $side edge, not facing the bank channel to its west"
        }
    }
}
set table_east 0
foreach inst $tables {
    set side [pin_side $inst]
    if {$side eq "mixed" || ![faces_channel $inst $side]} {
        fail "[$inst getName] ([$inst getOrient]) has pins that face no channel"
    }
    set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
}
if {[dict exists $banks 0 tag] && $table_east >= [[[dict get $banks 0 tag] getBBox] xMin]} {
    fail "the table row does not lie west of the bank columns"
}

# keep-outs: macro halos and eco pockets
# the fill age grant revision places its cells in the pockets and takes their blockages out
set pockets {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend pockets [rect [$blockage getBBox]]
    }
}
set revised [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] fill_age_bank*]] > 0}]
if {$revised && [llength $pockets] != 0} {
    fail "[llength $pockets] eco pockets are left beside the fill age grant revision's cells"
} elseif {!$revised && [llength $pockets] != 8} {
    fail "[llength $pockets] eco pockets, not one for each bank"
}
set halos [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [rect [$inst getBBox]]
    foreach keepout [concat $halos $pockets] {
        if {[overlaps $box $keepout]} {
            fail "[$inst getName] lies in a keep-out at [expr {[lindex $keepout 0] / double($dbu)}] [expr {[lindex $keepout 1] / double($dbu)}]"
            break
        }
    }
}

# pin sides by prefix
set sides {prb_ north agu_ north clk north rst_n north fill_ south st_ south inv_ south ren_ west ret_ west ring_ east scan_ east}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set wanted $side
            break
        }
    }
    set box [$bterm getBBox]
    set found none
    if {[$box yMax] == [$die yMax]} {
        set found north
    } elseif {[$box yMin] == [$die yMin]} {
        set found south
    } elseif {[$box xMin] == [$die xMin]} {
        set found west
    } elseif {[$box xMax] == [$die xMax]} {
        set found east
    }
    if {$found ne $wanted} {
        fail "port $name is on the $found edge, not $wanted"
    }
    if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx]} {
        fail "port $name is not at the centre of the north edge"
    }
}

# routing layers
set top [[$tech findLayer M7] getRoutingLevel]
set bottom [[$tech findLayer M1] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top || [$block getMinRoutingLayer] < $bottom} {
    fail "signal routing is set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], outside M1 to M7"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$shape getTechLayer] getName] ne "M9"} {
                    fail "supply pin [$bterm getName] is on [[$shape getTechLayer] getName], not M9"
                }
            } elseif {$level > $top} {
                fail "signal pin [$bterm getName] is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
# a routed wire is read with the decoder, whose layer follows the path through every via
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# scan: every flop a scan flop, on one of 17 stitched chains
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input {CLK A} {
                    if {[$driver findITerm $input] ne "NULL"} {
                        set next [[$driver findITerm $input] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return none
}
# scan inputs and outputs reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
proc distance {a b} {
    set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
    set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
    return [expr {$dx + $dy}]
}
# a chain folded along its stripe ends within 100 um of its pins, and one drawn across the strip ends up to 400 um away
set chain_reach 150.0
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain < 16 ? "clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set first ""
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after [expr {$last eq "" ? "its input" : [$last getName]}] ($loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $item"
            }
            break
        }
        if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
            fail "chain $chain reaches [$item getName] twice or reaches a flop of no chain"
            break
        }
        dict set scan_flops $item 1
        if {[clock_of $item] ne $clock} {
            fail "chain $chain on $clock holds [$item getName], clocked by [clock_of $item]"
        }
        if {$first eq ""} {
            set first $item
        }
        set last $item
        incr length
        set loads [scan_loads [[$item findITerm QN] getNet]]
    }
    # both ends lie near the chain's own pins, so that neither port drags a wire along the strip
    foreach {port inst} [list "scan_in\[$chain\]" $first "scan_out\[$chain\]" $last] {
        if {$inst eq "" || [$block findBTerm $port] eq "NULL"} {
            continue
        }
        set distance [expr {[distance [[$block findBTerm $port] getBBox] [$inst getBBox]] / double($dbu)}]
        if {$distance > $chain_reach} {
            fail [format "chain $chain has [$inst getName] %.1f um from $port, more than %.0f um" $distance $chain_reach]
        }
    }
    if {$last ne ""} {
        set source [[[$last findITerm D] getNet] getBTerms]
        if {[llength $source] > 0 && [[lindex $source 0] getName] in {rst_n ring_rst_n}} {
            fail "chain $chain ends on [$last getName], the first stage of a reset synchronizer"
        }
    }
    puts "check_floorplan: chain $chain on $clock, $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}

puts "check_floorplan: [dict size $scan_flops] scan flops, [llength $macros] macros, [llength [$block getBTerms]] ports"
if {$failures > 0} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"

set start 3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# signal layers
# M1 is left to cell pins, and M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M2-M7

# scan swap
# ASAP7 has no scan twin with the QN pin names of DFFHQN, so each flop is rebuilt in place as the SDFH of the same drive and flavor
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    # each scan input holds its own flop until the chains are stitched after placement
    if {[dict get $nets QN] ne "NULL"} {
        [$flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# global placement
# synthesis buffers are removed so that timing-driven placement rebuilds them where the cells land
# a single timing-driven pass late in the spreading keeps the run short, because each pass rebuffers every net
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# cells are not padded: with a site each side (r14) the router's first pass still left 48,883 violations (52,726
# unpadded), while the routed wire grew by 8% and the first global route left 1,268 tracks of overflow against 27
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -routability_driven -density 0.62

# scan chains
# each flop is assigned to the clock it is reached by through gates and buffers
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# the sources of a data pin: ports and flops found through at most four gates
proc data_sources {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[data_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set flops {clk {} ring_clk {}}
set domain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    if {![string match SDFH* [$master getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which is neither clk nor ring_clk"
    }
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}
# a flop that samples an asynchronous reset or the other clock's flops is the first stage of a synchronizer or a held-word register
# its successor is the flop of its own clock that samples it
set first_stages {}
foreach inst [dict keys $domain] {
    foreach source [data_sources [[$inst findITerm D] getNet] 4] {
        if {$source in {rst_n ring_rst_n} || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])} {
            dict set first_stages $inst {}
        }
    }
}
foreach inst [dict keys $domain] {
    foreach source [data_sources [[$inst findITerm D] getNet] 2] {
        if {[dict exists $first_stages $source] && [dict get $domain $source] eq [dict get $domain $inst]} {
            dict set first_stages $source $inst
        }
    }
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops ring_clk]] on ring_clk, [dict size $first_stages] sample a reset or the other clock"

# order by stripes
# each chain takes a stripe of the strip, in the order of its pins down the east edge, and runs west along one half
# of the stripe and back east along the other, so that both of its ends lie near its pins
proc pin_y {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fold {members chain} {
    set members [lsort -integer -decreasing -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set north [lrange $members 0 [expr {$half - 1}]]
    set south [lrange $members $half end]
    if {[pin_y "scan_in\[$chain\]"] >= [pin_y "scan_out\[$chain\]"]} {
        set out $north
        set back $south
    } else {
        set out $south
        set back $north
    }
    set ordered [concat [lsort -integer -decreasing -index 1 $out] [lsort -integer -index 1 $back]]
    return [lmap entry $ordered {lindex $entry 0}]
}

proc by_stripes {insts indices} {
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set pins [lmap index $indices {list $index [pin_y "scan_in\[$index\]"]}]
    set indices [lmap pin [lsort -integer -decreasing -index 1 $pins] {lindex $pin 0}]
    set size [expr {int(ceil(double([llength $placed]) / [llength $indices]))}]
    set chains {}
    set stripe 0
    foreach index $indices {
        set members [lrange $placed [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        dict set chains $index [fold $members $index]
        incr stripe
    }
    return $chains
}

set chains [dict merge [by_stripes [dict get $flops clk] {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] [by_stripes [dict get $flops ring_clk] 16]]
set chains [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index}]

# a first stage is followed in its chain by its own successor, so that it feeds only that flop and never ends a chain
dict for {stage successor} $first_stages {
    if {$successor eq ""} {
        continue
    }
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $successor}]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $stage]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $successor]}
    }]
}

set index 0
foreach chain $chains {
    # a first stage without a known successor is moved to the head of its chain
    for {set turn 0} {$turn < [llength $chain] && [dict exists $first_stages [lindex $chain end]]} {incr turn} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # the port buffer that held scan_out low now drives the chain's last output
    set port [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        $bterm connect $previous
    }
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}

# supply pins of the buffers added by timing-driven placement
global_connect

write_db $build/4_1_global.odb

# eco_route.tcl on the flow's own routed gcd example, with buffers added and cells resized as a timing repair would
# ECO_ROUTE_GCD names the gcd results folder and ECO_ROUTE_OUT a folder for this run's files. ECO_ROUTE_PLAIN=1 runs
# a plain detailed_route in place of the step, ECO_ROUTE_CASE names a script sourced after the route, and
# ECO_ROUTE_PASSES caps the detailed passes of each round.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_ROUTE_GCD)
set out $::env(ECO_ROUTE_OUT)
file mkdir $out

source $platform/liberty_suppressions.tcl
foreach library {AO_RVT_FF_nldm_211120.lib.gz INVBUF_RVT_FF_nldm_220122.lib.gz OA_RVT_FF_nldm_211120.lib.gz
    SIMPLE_RVT_FF_nldm_211120.lib.gz SEQ_RVT_FF_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
}
read_db $results/5_route.odb
read_sdc $results/5_route.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc write_shapes {file_name} {
    set stream [open $file_name w]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set lines {}
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin [$path_shape cget -point]
                    lappend lines "[$net getName] [$via getName] [$origin getX] [$origin getY]"
                } else {
                    set box [$shape getBox]
                    lappend lines "[$net getName] [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend lines "[$net getName] guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        puts $stream [join [lsort $lines] \n]
    }
    close $stream
}

proc read_shapes {file_name} {
    set shapes {}
    set stream [open $file_name]
    while {[gets $stream line] >= 0} {
        dict lappend shapes [lindex [split $line] 0] $line
    }
    close $stream
    return $shapes
}

write_shapes $out/shapes_before.txt

# edits
# three nets (ECO_ROUTE_EDITS, if set) get a buffer at their driver, and three cells are swapped for a stronger size
set edits [expr {[info exists ::env(ECO_ROUTE_EDITS)] ? $::env(ECO_ROUTE_EDITS) : 3}]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set buffered 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {$buffered == $edits} {
        break
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3
        || [llength [$net getBTerms]] > 0 || [string match clk* [$net getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_buffer_$buffered
    incr buffered
}
set stronger {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2xp33_ASAP7_75t_R NAND2xp5_ASAP7_75t_R
    NOR2xp33_ASAP7_75t_R NOR2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set resized 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {$resized == 3} {
        break
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master] && ![string match eco_buffer* [$inst getName]]} {
        replace_cell [$inst getName] [dict get $stronger $master]
        incr resized
    }
}

# legalize the changed cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route_gcd: [llength $changed] new or resized cells ([join [lmap inst $changed {$inst getName}]]), [dict size $nets] nets: [join [dict keys $nets]]"

filler_placement [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_R}]
global_connect

# route
set start [clock milliseconds]
if {[info exists ::env(ECO_ROUTE_PLAIN)] && $::env(ECO_ROUTE_PLAIN)} {
    global_route -congestion_report_file $out/plain_congestion.rpt
    detailed_route -output_drc $out/plain_drc.rpt -verbose 1
    puts "eco_route_gcd: plain detailed_route, [detailed_route_num_drvs] violations"
} else {
    set eco_route_nets [dict keys $nets]
    set eco_route_reports $out
    # ECO_ROUTE_PASSES caps the router's passes in each round, so that markers may be left for a release round
    if {[info exists ::env(ECO_ROUTE_PASSES)]} {
        set eco_route_passes $::env(ECO_ROUTE_PASSES)
    }
    source $::env(PROJECT_ROOT)/flow/eco_route.tcl
}
puts [format "eco_route_gcd: route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[info exists ::env(ECO_ROUTE_CASE)]} {
    source $::env(ECO_ROUTE_CASE)
}

# held nets against their shapes before the edits
write_shapes $out/shapes_after.txt
set shapes_before [read_shapes $out/shapes_before.txt]
set shapes_after [read_shapes $out/shapes_after.txt]
set moved {}
set compared 0
dict for {name lines} $shapes_before {
    if {[dict exists $nets $name]} {
        continue
    }
    incr compared
    if {![dict exists $shapes_after $name] || [dict get $shapes_after $name] ne $lines} {
        lappend moved $name
    }
}
set unrouted [lmap name [dict keys $nets] {expr {[dict exists $shapes_after $name] ? [continue] : $name}}]
puts "eco_route_gcd: $compared held nets compared, [llength $moved] changed, [llength $unrouted] listed nets without wire"

# writes, then extraction
# the database is written ahead of extraction, because extract_parasitics rewrites every net's wire in its own order
write_db $out/gcd_eco.odb
write_def $out/gcd_eco.def
write_verilog $out/gcd_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/gcd_eco.spef
foreach file {gcd_eco.odb gcd_eco.def gcd_eco.v gcd_eco.spef} {
    puts "eco_route_gcd: wrote $file, [file size $out/$file] bytes"
}

if {[llength $moved] > 0} {
    error "eco_route_gcd: FAIL held nets changed: [lrange $moved 0 9]"
}
if {[llength $unrouted] > 0} {
    error "eco_route_gcd: FAIL listed nets without wire: $unrouted"
}
puts "eco_route_gcd: PASS"

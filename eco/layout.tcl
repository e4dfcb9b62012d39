set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set plan $::env(ECO_PLAN)
set route [expr {$::env(ECO_ROUTE) != 0}]
set ::env(BUILD_DIR) [file dirname $base]
set start [file tail $base]
source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# incremental global route
# the router takes its picture of the routed block before the netlist changes
if {$route} {
    global_route -start_incremental
}

# netlist patch
set touched {}
set added {}

# the database keeps the brackets of flattened names escaped, and the netlist does not
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

proc net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin_name on $inst_name"
    }
    return $iterm
}

proc eco_connect {inst_name pin_name net_name} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [net $net_name]
}

proc eco_cell {name master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin_name net_name} $pins {
        [$inst findITerm $pin_name] connect [net $net_name]
    }
    lappend ::added $inst
    return $inst
}

source $plan
puts "eco: [llength $added] cells added, [dict size $touched] nets changed"

# pockets
# each bank's new cells start in a block of rows at the middle of the pocket nearest its data macro, a site apart,
# and the pocket's blockage is taken out so that the legalizer may use it. Started at one point, they spread past
# the pocket's edge
set pockets [$block getBlockages]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x [lindex [$row getOrigin] 0]
set pocket_of {}
for {set bank 0} {$bank < 8} {incr bank} {
    set macro [[find_inst "g_bank\[$bank\].u_bank/u_data/u_macro"] getBBox]
    set best {}
    foreach blockage $pockets {
        set box [$blockage getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$macro xMin] + [$macro xMax]) / 2)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign $best distance x0 y0 x1 y1
    dict set pocket_of $bank [list $x0 $y0 $x1 $y1]

    set cells {}
    set total 0
    set widest 0
    foreach inst $added {
        if {[string match fill_age_bank${bank}_* [$inst getName]]} {
            lappend cells $inst
            set width [[$inst getMaster] getWidth]
            incr total [expr {$width + $site_width}]
            set widest [expr {max($widest, $width + $site_width)}]
        }
    }
    set rows [expr {($y1 - $y0) / $row_height}]
    set span [expr {min($x1 - $x0, $total / $rows + $widest)}]
    set first [expr {($x0 + $x1 - $span) / 2}]
    set first [expr {$row_x + ($first - $row_x + $site_width - 1) / $site_width * $site_width}]
    set x $first
    set y $y0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > min($first + $span, $x1)} {
            set x $first
            set y [expr {$y + $row_height}]
        }
        if {$y + $row_height > $y1} {
            error "eco: the new cells of bank $bank do not fit in its pocket"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width + $site_width}]
    }
}
foreach blockage $pockets {
    odb::dbBlockage_destroy $blockage
}

# only the new cells move: every placed cell is locked around the legalizer and placed again after it
set new {}
foreach inst $added {
    dict set new [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# where the new cells stand
set dbu [$block getDbUnitsPerMicron]
for {set bank 0} {$bank < 8} {incr bank} {
    set xs {}
    set ys {}
    set count 0
    foreach inst $added {
        if {[string match fill_age_bank${bank}_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
            incr count
        }
    }
    puts [format "eco: bank %d, %d cells in x %.3f to %.3f um, y %.3f to %.3f um" $bank $count \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

# every new cell within its pocket
foreach inst $added {
    regexp {^fill_age_bank(\d+)_} [$inst getName] -> bank
    lassign [dict get $pocket_of $bank] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        error "eco: [$inst getName] lies outside the pocket of bank $bank"
    }
}

global_connect

if {$route} {
    # wires of every net whose pins changed, and of every net on a cell beside a new one, are taken up. The
    # router cannot reach a pin whose access changed with its neighbour (DRT-1231 on nets that were not touched)
    set margin [expr {2 * $dbu}]
    set areas {}
    foreach inst $added {
        regexp {^fill_age_bank(\d+)_} [$inst getName] -> bank
        set box [$inst getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $areas $bank]} {
            lassign [dict get $areas $bank] x0 y0 x1 y1
            set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set areas $bank $area
    }
    foreach inst [$block getInsts] {
        set near [$inst getBBox]
        foreach {bank area} $areas {
            lassign $area x0 y0 x1 y1
            if {[$near xMax] + $margin < $x0 || $x1 + $margin < [$near xMin] ||
                [$near yMax] + $margin < $y0 || $y1 + $margin < [$near yMin]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets taken up"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    # the rest of each pocket is filled with cells named as the ECO's own
    set fill {}
    foreach vt {L R SL} {
        lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement -prefix fill_age_filler_ $fill
    global_connect
    check_placement -verbose
    # every net is routed again from its stored guides in one detailed route, with 20 passes as at the base's route
    # stage: a route of the changed nets alone, every other net held as special wiring, left spacing markers
    # against the held nets on the base revision (flow/reroute.tcl)
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 19 -verbose 1
    puts "eco: [detailed_route_num_drvs] violations after the detailed route"
}

# the database and DEF are written before any extraction, which would drop the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v
puts "eco: [llength [$block getInsts]] instances"

set start 1_synth.v
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {int(round($value * $::dbu))}]
}

# netlist area
# each DFFHQN flop is counted at the size of the SDFH flop that replaces it at scan insertion
set macro_area 0.0
set cell_area 0.0
set scan_allowance 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
        set scan_allowance [expr {$scan_allowance + $scan_area - $area}]
    }
}

# core outline
set site_width 0.054
set row_height 0.270
set utilization 0.52
set core_area [expr {($macro_area + $cell_area + $scan_allowance) / $utilization}]
set rows [expr {int(round(sqrt($core_area / 4.0) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, scan allowance %.1f um2" $macro_area $cell_area $scan_allowance]
puts [format "floorplan: core %.3f x %.3f um (%d rows), %.1f um2" $core_width $core_height $rows [expr {$core_width * $core_height}]]

# a margin of four rows keeps the edge pins clear of the outer rails
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# region widths
# a channel of 6.75 um beside a 43.2 um macro stack holds about 175 um2 of bank logic at 60% density
set halo 2.0
set ram_width 16.72
set ram_height 21.6
set table_width 8.36
set table_height 33.6
set channel 6.75
set column_pitch [expr {ceil((2 * $halo + $channel + $ram_width) / $site_width) * $site_width}]
set east_end [expr {$halo + $channel}]
set east_width [expr {8 * $column_pitch + $east_end}]
set west_width [expr {$core_width - $east_width}]
# the west band keeps the rename and retire port registers beside their pins
# the four tables stand in a row from the west band, each mirrored with its pins facing east into a channel of its
# own that holds its bank's read-modify-write pipeline: with two pairs facing each other across shared 10.8 um
# channels, global route left 1,143 tracks of overflow in the second pair's channel on the placed database (r07),
# and with the tables spread over the whole west region, 10,777 around the slots (r08)
set west_band 10.8
set table_channel 10.8
set table_pitch [expr {$table_width + 2 * $halo + $table_channel}]
set table_row [expr {4 * $table_pitch}]
if {$west_width < $west_band + $table_row} {
    error [format "floorplan: west region of %.1f um can't hold the table row of %.1f um" $west_width $table_row]
}
puts [format "floorplan: west region %.2f um, bank column pitch %.3f um" $west_width $column_pitch]

# placement grid
proc grid_x {x} {
    return [expr {$::margin + round($x / $::site_width) * $::site_width}]
}

# the lowest row at or above y, in core coordinates, where the macro's M4 pins lie on M4 tracks
proc pin_row {inst orient y} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            break
        }
    }
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set tracks [$::block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    lassign [$tracks getGridPatternY 0] origin count step
    set row [expr {int(ceil($y / $::row_height - 1e-6))}]
    while {([um $::margin] + [um [expr {$row * $::row_height}]] + $pin_y - $origin) % $step != 0} {
        incr row
    }
    return [expr {$::margin + $row * $::row_height}]
}

# macros by query
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_128x64" && [regexp {bank\\?\[?_?(\d+)} $name -> bank]} {
        if {[regexp -nocase {tag} $name]} {
            dict set banks $bank tag $inst
        } elseif {[regexp -nocase {data} $name]} {
            dict set banks $bank data $inst
        }
    } elseif {$master eq "fakeregfile_128x64" && [string match *u_trainer/* $name]} {
        dict set tables $name $inst
    }
}
set tables [lmap name [lsort -dictionary [dict keys $tables]] {dict get $tables $name}]
if {[dict size $banks] != 8 || [llength $tables] != 4} {
    error "floorplan: expected 8 banks of a data and a tag macro and 4 table macros, found [dict size $banks] banks and [llength $tables] tables"
}
foreach bank [dict keys $banks] {
    if {![dict exists $banks $bank data] || ![dict exists $banks $bank tag]} {
        error "floorplan: bank $bank lacks its data or tag macro"
    }
}

# bank columns
# the tag macro sits upright and the data macro above it is mirrored, so that both address and control pin groups meet at the middle of the channel
set stack_height [expr {2 * $ram_height}]
set east_start [expr {$core_width - $east_width}]
set columns {}
for {set bank 0} {$bank < 8} {incr bank} {
    set tag [dict get $banks $bank tag]
    set data [dict get $banks $bank data]
    if {$bank == 0} {
        set tag_y [pin_row $tag R0 [expr {($core_height - $stack_height) / 2.0 - $row_height}]]
        set data_y [pin_row $data MX [expr {$tag_y - $margin + $ram_height}]]
    }
    set x [grid_x [expr {$east_start + $bank * $column_pitch + 2 * $halo + $channel}]]
    place_macro -macro_name [$tag getName] -location [list $x $tag_y] -orientation R0 -exact
    place_macro -macro_name [$data getName] -location [list $x $data_y] -orientation MX -exact
    lappend columns [expr {$x - $halo - $channel}]
}

# table row
# a corridor of 48 rows north of the row lets east-west wires pass the tables on M2 and M4
set table_y [pin_row [lindex $tables 0] MY [expr {$core_height - $table_height - 48 * $row_height}]]
for {set table 0} {$table < 4} {incr table} {
    set x [expr {$west_band + $halo + $table * $table_pitch}]
    place_macro -macro_name [[lindex $tables $table] getName] -location [list [grid_x $x] $table_y] -orientation MY -exact
}
puts [format "floorplan: table pitch %.3f um, channels %.2f um" $table_pitch $table_channel]

# edge pins
proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
set east_start_die [expr {$margin + $east_start}]
set core_right [expr {$margin + $core_width}]
set west_end_die [expr {$margin + $west_width}]
set north [format "top:%.3f-%.3f" $east_start_die $core_right]
set south_banks [format "bottom:%.3f-%.3f" $east_start_die $core_right]
set south_engine [format "bottom:%.3f-%.3f" [expr {$margin + $west_band}] $west_end_die]
set_io_pin_constraint -region $north -pin_names [concat [ports prb_*] [ports agu_*]]
set_io_pin_constraint -region $south_engine -pin_names [ports fill_req_*]
set_io_pin_constraint -region $south_banks -pin_names [concat [ports fill_rsp_*] [ports fill_idle] [ports st_*] [ports inv_*]]
set_io_pin_constraint -region left:* -pin_names [concat [ports ren_*] [ports ret_*]]
set_io_pin_constraint -region right:* -pin_names [concat [ports ring_*] [ports scan_en]]
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.48}] $die_height] -pin_size {0.024 0.240} -force_to_die_boundary

# scan pins
# each chain runs out west along a stripe of the strip and back, so its input and output sit together at the stripe's height
# the core chains take the stripes from north to south in chain order, and the ring chain takes the middle of the edge
set stripe [expr {$core_height / 16.0}]
for {set chain 0} {$chain < 17} {incr chain} {
    set y [expr {$margin + $core_height - ($chain + 0.5) * $stripe}]
    if {$chain == 16} {
        set y [expr {$margin + $core_height / 2.0}]
    }
    set region [format "right:%.3f-%.3f" [expr {$y - 1.0}] [expr {$y + 1.0}]]
    set_io_pin_constraint -region $region -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# rows, halos and taps
# tapcell cuts the rows within the halo of every macro, so no cell is placed there
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# eco pockets
# six rows across each bank channel, just above the address pins, stay empty for the grant rewrite
# each pocket stops four sites short of the channel sides, where the end caps of its rows stand
set pocket_y [expr {$data_y + 9 * $row_height}]
set inset [expr {4 * $site_width}]
foreach x0 $columns {
    odb::dbBlockage_create $block [um [expr {$x0 + $inset}]] [um $pocket_y] [um [expr {$x0 + $channel - $inset}]] [um [expr {$pocket_y + 6 * $row_height}]]
}

# a tap that tapcell put in a pocket moves to the pocket's west side, where bank 0's rows run on into the west region
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set pocket [$blockage getBBox]
        if {[$box xMin] < [$pocket xMax] && [$pocket xMin] < [$box xMax] && [$box yMin] < [$pocket yMax] && [$pocket yMin] < [$box yMax]} {
            $inst setPlacementStatus PLACED
            set site [um $site_width]
            set x [expr {[um $margin] + ([$pocket xMin] - [$box getDX] - [um $margin]) / $site * $site}]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus LOCKED
        }
    }
}

# the sizing area stays in the database for the utilization check
odb::dbDoubleProperty_create $block start_cell_area [expr {$cell_area + $scan_allowance}]

write_db $build/2_floorplan.odb

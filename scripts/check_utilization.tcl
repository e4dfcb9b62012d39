read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# the floorplan sized the core from the netlist's cell area with the scan flops at their final size
set property [odb::dbDoubleProperty_find $block start_cell_area]
if {$property eq "NULL"} {
    puts "check_utilization: FAIL the database does not record the netlist area that sized its core"
    exit 1
}
set start_area [$property getValue]

# placed area, with taps, repair buffers and resized cells
# the fill that a routed block carries in every free site is left out, or the figure would read as a full core
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macro_area <= 0 || $start_area <= 0} {
    puts "check_utilization: FAIL the database has no core, macros or cells"
    exit 1
}

set start [expr {100.0 * ($macro_area + $start_area) / $core_area}]
set now [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set target 52.0
# whole rows and sites move the core by less than this
set tolerance 0.25
puts [format "check_utilization: core %.1f um2, macros %.1f um2, scan netlist %.1f um2, placed cells %.1f um2" $core_area $macro_area $start_area $cell_area]
puts [format "check_utilization: starting %.2f%% (target %.1f%% within %.2f), now %.2f%%" $start $target $tolerance $now]
if {abs($start - $target) > $tolerance} {
    puts "check_utilization: FAIL"
    exit 1
}
puts "check_utilization: PASS"

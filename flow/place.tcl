set start 4_1_global.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

# scan output buffers
# the ports were buffered before the chains were stitched, when each scan_out was still tied low, so a chain's last
# flop drives its scan_out port straight; each such port gets a buffer of its own beside its pin, as the other
# outputs have, and detailed placement below makes it legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr scan_buffers
}
puts "place: $scan_buffers scan outputs buffered"

# electrical repair
# both modes hold scan_en by case analysis, and repair_design leaves a constant net alone, so the case is lifted here
# to give the enable's 14,000 loads a buffer tree for shift
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

puts "place: [llength [$block getInsts]] instances"
write_db $build/4_place.odb

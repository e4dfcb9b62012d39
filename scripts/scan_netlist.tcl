read_db $::env(SCAN_DB)
if {[info exists ::env(SCAN_CASE)]} {
    source $::env(SCAN_CASE)
}
set block [ord::get_db_block]

# taps and fill have supply pins only, and no simulation model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: netlist of [llength [$block getInsts]] instances written, physical cells left out: $physical"

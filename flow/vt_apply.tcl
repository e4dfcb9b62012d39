# threshold-voltage swaps of a swap-only repair round (flow/eco.tcl writes them) made on the routed database by
# swapMaster, which keeps every wire: the three flavours of a cell have the same outline and pin shapes and differ only
# in their implant layers, which flow/eco.tcl checks for each swap. Reads the round's eco_from database, writes its
# eco_to database and parasitics, and reports slack as the other rounds do
source [file join [file dirname [info script]] eco_round.tcl]
set start $eco_from.odb
set corners $eco_corners
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

set vt_swaps {}
source $reports/${eco_to}_swaps.tcl
foreach swap $vt_swaps {
    lassign $swap name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "vt_apply: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "vt_apply: $name is a [[$inst getMaster] getName], not a $old"
    }
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [$iterm getNet]}}]
    if {![$inst swapMaster [$db findMaster $new]]} {
        error "vt_apply: $name could not become a $new"
    }
    foreach net $nets {
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            error "vt_apply: [$net getName] on $name lost its wire"
        }
    }
}
puts "vt_apply: [llength $vt_swaps] threshold-voltage swaps made, every wire kept"

# the constraints are read on the parasitics, as in flow/eco.tcl
source [file join [file dirname [info script]] eco_slack.tcl]
source [file join [file dirname [info script]] eco_finish.tcl]
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
foreach corner $corners {
    read_spef -corner $corner $build/$eco_to.spef
}
report_slack "after, constraints read on the parasitics"
eco_slew_count after $reports/${eco_to}_slew_after.rpt

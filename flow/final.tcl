set start 7_eco6.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
global_connect
check_placement -verbose

# the database and DEF are written before any extraction, which would drop the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "final: [llength [$block getInsts]] instances"

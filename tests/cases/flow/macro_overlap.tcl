set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend rams $inst
    }
}
lassign [[lindex $rams 0] getLocation] x y
[lindex $rams 1] setPlacementStatus PLACED
[lindex $rams 1] setLocation [expr {$x + 1080}] $y
[lindex $rams 1] setPlacementStatus LOCKED

set bterm [[ord::get_db_block] findBTerm {ret_valid[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 48}] [expr {[$die xMax] / 2 + 24}] [$die yMax]

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *bank*3*tag* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus LOCKED
    }
}

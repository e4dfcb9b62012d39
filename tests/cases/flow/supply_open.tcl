foreach inst [[ord::get_db_block] getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

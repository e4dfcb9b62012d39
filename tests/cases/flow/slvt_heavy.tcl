set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] && $count % 5 != 0} {
        $inst swapMaster [$db findMaster ${base}SL]
    }
    incr count
}

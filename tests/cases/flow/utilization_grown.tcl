set property [odb::dbDoubleProperty_find [ord::get_db_block] start_cell_area]
$property setValue [expr {[$property getValue] * 1.1}]

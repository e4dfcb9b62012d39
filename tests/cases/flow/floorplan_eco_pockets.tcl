# a cell of the fill age grant revision with the base revision's pockets left in place
set block [ord::get_db_block]
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
odb::dbInst_create $block $master fill_age_bank0_probe

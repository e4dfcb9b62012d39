source constraints/kanjira_lap.func.sdc
set_false_path -to [get_pins u_no_such_block/stage1/D]

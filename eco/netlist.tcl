read_db $::env(ECO_BASE)
write_verilog $::env(ECO_NETLIST)
puts "eco: [llength [[ord::get_db_block] getInsts]] instances in the base database"

source constraints/kanjira_lap.func.sdc
delete_clock [get_clocks ring_clk]

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]

# every layer that holds a shape of the block is blocked over the whole outline: signals fill M1 to M7 and the grid M8 and M9
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kanjira_lap.lef

puts "views: kanjira_lap.lef, [llength [$block getBTerms]] ports"

# a held net gains a short M3 stub at the start of its wire, after the route
set net [$block findNet _000_]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
$path_iterator begin [$net getWire]
$path_iterator getNextPath $path
set point [$path cget -point]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [$point getX] [$point getY]
$encoder addPoint [$point getX] [expr {[$point getY] + 72}]
$encoder end
puts "case: stub added to [$net getName] at [$point getX] [$point getY]"

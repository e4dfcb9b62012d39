# a signal net given a wire on M8, which carries power only
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        break
    }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end

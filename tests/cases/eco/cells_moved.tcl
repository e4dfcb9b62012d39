# deliberate bad case: 301 logic cells of the base database are each moved by one site, one over the ECO's bound
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$moved == 301 || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set origin [$inst getOrigin]
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {[lindex $origin 0] + $site}] [lindex $origin 1]
    incr moved
}
write_db $::env(ECO_CASE_DB)
puts "case: $moved cells moved"

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# logic cells by flavor
# taps, fill and decap cells are physical only and are not counted
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        puts "check_slvt: FAIL [$inst getName] is a $name, of no known flavor"
        exit 1
    }
    incr cells
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "check_slvt: FAIL no logic cells in $::env(CHECK_DB)"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set limit 28.0
puts [format "check_slvt: %d of %d cells are SLVT (%.1f%%, limit %.1f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    puts "check_slvt: FAIL"
    exit 1
}
puts "check_slvt: PASS"

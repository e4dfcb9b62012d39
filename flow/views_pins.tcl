read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# edge of every signal pin, from the die side that its shape touches
set edges {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "views: $name has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        error "views: $name touches no edge of the die"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set direction [string tolower [$bterm getIoType]]
    dict lappend edges $edge [list $name $direction [[$box getTechLayer] getName] $x $y]
}

# north and south run west to east, west and east run south to north
set table [open $::env(VIEWS_DIR)/kanjira_lap.pins w]
puts $table "# pin order of kanjira_lap, written by flow/views_pins.tcl from $::env(BUILD_DIR)/6_final.odb"
puts $table [format "# die %.3f x %.3f um, origin at its south-west corner; x and y are pin centres in um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $table "# north and south edges run west to east, west and east edges south to north"
puts $table [format "%-6s %5s  %-22s %-9s %-5s %9s %9s" edge order pin direction layer x y]
set counts {}
foreach edge {north east south west} {
    set index [expr {$edge in {north south} ? 3 : 4}]
    set order 0
    foreach pin [lsort -real -index $index [lsort -index 2 [dict get $edges $edge]]] {
        lassign $pin name direction layer x y
        puts $table [format "%-6s %5d  %-22s %-9s %-5s %9.3f %9.3f" $edge [incr order] $name $direction $layer $x $y]
    }
    lappend counts "$edge $order"
}
close $table

puts "views: kanjira_lap.pins, [join $counts {, }]"

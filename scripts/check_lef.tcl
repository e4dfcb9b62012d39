read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc fail {message} {
    puts "check_lef: FAIL $message"
    incr ::failures
}

# shapes as layer and corners, relative to the die origin
proc shape {box} {
    global die
    return [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

if {[catch {read_lef -library $::env(CHECK_LEF)} message]} {
    puts "check_lef: FAIL $::env(CHECK_LEF) does not read: $message"
    exit 1
}
set master [$db findMaster kanjira_lap]
if {$master eq "NULL"} {
    puts "check_lef: FAIL $::env(CHECK_LEF) holds no macro kanjira_lap"
    exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] (database units)"
}

# ports against the database
set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] $mterm
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the abstract"
        continue
    }
    set mterm [dict get $pins $name]
    dict unset pins $name
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        fail "$name is used as [$mterm getSigType] in the abstract and [$bterm getSigType] in the database"
    }
    set placed [lsort [lmap box [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]] {shape $box}]]
    set drawn [lsort [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {shape $box}]]
    if {$placed ne $drawn} {
        fail "pin $name has [llength $drawn] shapes in the abstract that differ from its [llength $placed] in the database"
    }
}
foreach name [dict keys $pins] {
    fail "pin $name of the abstract is no port of the database"
}

# supply pins on M9
set supplies {}
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "no $name pin"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        fail "$name is used as [$mterm getSigType], not $use"
    }
    set top 0
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                incr top
            }
        }
    }
    if {$top == 0} {
        fail "$name has no shape on M9"
    }
    lappend supplies "$name $top"
}

# obstructions on every metal layer that the block uses
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
        fail "no obstruction on $layer"
    }
}

puts "check_lef: [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, M9 shapes [join $supplies {, }], obstructions on [lsort [dict keys $blocked]]"
if {$failures > 0} {
    puts "check_lef: FAIL ($failures)"
    exit 1
}
puts "check_lef: PASS"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0
proc fail {message} {
    puts "check_pin_order: FAIL $message"
    incr ::failures
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] $bterm
    }
}

set file [open $::env(CHECK_PINS)]
set lines [split [read $file] "\n"]
close $file
set header {edge order pin direction layer x y}
set header_seen 0
set listed {}
set last {}
set number 0
foreach line $lines {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {!$header_seen} {
        set header_seen 1
        if {[regexp -all -inline {\S+} $line] ne $header} {
            fail "line $number: header is '$line', not '$header'"
        }
        continue
    }
    if {[llength [regexp -all -inline {\S+} $line]] != 7 || ![regexp {^(\S+)\s+(\d+)\s+(\S+)\s+(input|output)\s+(M\d)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> edge order name direction layer x y]} {
        fail "line $number does not parse: '$line'"
        continue
    }
    if {$edge ni {north east south west}} {
        fail "line $number: no edge '$edge'"
        continue
    }
    dict incr listed $name

    # the edge's order runs west to east or south to north and counts from 1
    set along [expr {$edge in {north south} ? $x : $y}]
    if {[dict exists $last $edge]} {
        lassign [dict get $last $edge] previous_order previous_along
        if {$order != $previous_order + 1 || $along < $previous_along} {
            fail "line $number: $name is out of order on the $edge edge"
        }
    } elseif {$order != 1} {
        fail "line $number: the $edge edge starts at $order"
    }
    dict set last $edge [list $order $along]

    if {![dict exists $ports $name]} {
        fail "line $number: $name is no port of the database"
        continue
    }
    set bterm [dict get $ports $name]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    if {[llength $boxes] != 1 || $side ne $edge} {
        fail "line $number: $name is listed on the $edge edge, and its pin in the database touches edge: $side"
    }
    if {$direction ne [string tolower [$bterm getIoType]] || $layer ne [[$box getTechLayer] getName]} {
        fail "line $number: $name is an $direction on $layer in the table and an [string tolower [$bterm getIoType]] on [[$box getTechLayer] getName] in the database"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $centre_x) > 0.0015 || abs($y - $centre_y) > 0.0015} {
        fail [format "line %d: %s is at %.3f %.3f in the table and %.4f %.4f in the database" $number $name $x $y $centre_x $centre_y]
    }
}

# every port exactly once
dict for {name bterm} $ports {
    if {![dict exists $listed $name]} {
        fail "$name is not listed"
    } elseif {[dict get $listed $name] > 1} {
        fail "$name is listed [dict get $listed $name] times"
    }
}
if {!$header_seen} {
    fail "$::env(CHECK_PINS) holds no table"
}

puts "check_pin_order: [dict size $listed] pins listed for [dict size $ports] signal ports, [join [lmap {edge entry} $last {string cat $edge " " [lindex $entry 0]}] {, }]"
if {$failures > 0} {
    puts "check_pin_order: FAIL ($failures)"
    exit 1
}
puts "check_pin_order: PASS"

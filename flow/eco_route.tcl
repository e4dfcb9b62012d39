# routing of changed nets on a routed database, every other net held as it lies
# the caller sets eco_route_nets (net names) and may set eco_route_reports (a folder) and eco_route_start (an .odb or
# .def to read first); routing layers and layer adjustments are the caller's, as for any global route
#
# detailed_route on a routed database keeps no wire: it routes every net again from pass 0 along the stored guides,
# and moves untouched neighbours and clock nets (5 of 423 on the gcd example). A special net is never
# routed, so each held net is made special for the run, with its wire's shapes copied to special wiring, and its own
# wire is detached and attached again afterwards, unchanged. global_route takes no account of a special signal net's
# wiring, so the held segments also stand as obstructions while the changed nets are routed globally.
# The router checks corner spacing against special wiring less strictly than between its own nets: on the gcd
# example, check_drc on the written database found two M2 corner-spacing markers between a routed and a held net
# that the router had not counted.

if {[info exists eco_route_start]} {
    if {[file extension $eco_route_start] eq ".def"} {
        read_def $eco_route_start
    } else {
        read_db $eco_route_start
    }
}
if {![info exists eco_route_reports]} {
    set eco_route_reports [pwd]
}
set eco_route_block [ord::get_db_block]
set eco_route_begin [clock milliseconds]

# nets to route
# a net of two or more pins that has no wire is routed too, since holding it would leave it open
set eco_route_routed {}
foreach name $eco_route_nets {
    set net [$eco_route_block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    if {[$net isSpecial]} {
        error "eco_route: $name is a special net"
    }
    dict set eco_route_routed $net $name
}
foreach net [$eco_route_block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $eco_route_routed $net]
        && [$net getITermCount] + [$net getBTermCount] > 1} {
        dict set eco_route_routed $net [$net getName]
        puts "eco_route: [$net getName] has no wire and is routed too"
    }
}
foreach net [dict keys $eco_route_routed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# held nets as special wiring
# each wire shape becomes a special box, a via at its own origin. The held pins are made special too and lose their
# stored access points: with either left as it was, the router ends in DRT-0300 or in a segmentation fault while it
# writes the access points back (dbITerm::setAccessPoint). Their stored guides are taken off, because the router
# reads a special net's guides and stops with DRT-0218
set eco_route_held {}
set eco_route_guides {}
set eco_route_obstructions {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$eco_route_block getNets] {
    if {[$net isSpecial] || [dict exists $eco_route_routed $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$path_shape cget -point]
                odb::dbSBox_create $swire $via [$origin getX] [$origin getY] NONE
            } else {
                set layer [$shape getTechLayer]
                set box [$shape getBox]
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                if {[$layer getRoutingLevel] > 0} {
                    lappend eco_route_obstructions [odb::dbObstruction_create $eco_route_block $layer \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set eco_route_guides $net $guides
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
        $iterm clearPrefAccessPoints
    }
    dict set eco_route_held $net $wire
}
puts "eco_route: [dict size $eco_route_routed] nets to route, [dict size $eco_route_held] held"

# global route
global_route -congestion_report_file $eco_route_reports/eco_route_congestion.rpt
foreach obstruction $eco_route_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# detailed route
set eco_route_router [clock milliseconds]
detailed_route -output_drc $eco_route_reports/eco_route_drc.rpt -verbose 1
set eco_route_violations [detailed_route_num_drvs]

# held nets in the way
# a held net cannot move, so a marker between it and a routed net can stay for good: on r29's block the route of
# r30's 1,562 changed nets held at 14 violations from its 13th pass to its 21st. The held nets that the router's
# markers name are released (their held wiring taken off, their guides put back) and routed with the others, for
# at most eco_route_release_rounds rounds (2 unless the caller sets it). Each round routes every routed net again
if {![info exists eco_route_release_rounds]} {
    set eco_route_release_rounds 2
}
set eco_route_released 0
for {set round 1} {$eco_route_violations > 0 && $round <= $eco_route_release_rounds} {incr round} {
    set release {}
    set stream [open $eco_route_reports/eco_route_drc.rpt]
    while {[gets $stream line] >= 0} {
        # the names keep their escapes, as the database stores them, so the line is split, not read as a list
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$eco_route_block findNet $name]
                    if {$net ne "NULL" && [dict exists $eco_route_held $net]} {
                        dict set release $net 1
                    }
                }
            }
        }
    }
    close $stream
    if {[dict size $release] == 0} {
        puts "eco_route: round $round: no held net is named in the markers"
        break
    }
    foreach net [dict keys $release] {
        set wire [dict get $eco_route_held $net]
        $net destroySWires
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        odb::dbWire_destroy $wire
        foreach guide [dict get $eco_route_guides $net] {
            lassign $guide layer via_layer box congested jumper terminal
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $terminal
        }
        dict unset eco_route_held $net
        dict unset eco_route_guides $net
        dict set eco_route_routed $net [$net getName]
    }
    incr eco_route_released [dict size $release]
    puts "eco_route: round $round: $eco_route_violations violations, [dict size $release] held nets named in them are routed too"
    detailed_route -output_drc $eco_route_reports/eco_route_drc.rpt -verbose 1
    set eco_route_violations [detailed_route_num_drvs]
}
set eco_route_router [expr {([clock milliseconds] - $eco_route_router) / 1000.0}]

# held nets back as ordinary nets
dict for {net wire} $eco_route_held {
    $net destroySWires
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    $wire attach $net
    foreach guide [dict get $eco_route_guides $net] {
        lassign $guide layer via_layer box congested jumper terminal
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $terminal
    }
}

check_antennas -report_file $eco_route_reports/eco_route_antennas.rpt

set unrouted [lmap net [dict keys $eco_route_routed] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts [format "eco_route: %d nets routed (%d of them released), %d held, %d violations, detailed route %.1f s, step %.1f s" \
    [expr {[dict size $eco_route_routed] - [llength $unrouted]}] $eco_route_released [dict size $eco_route_held] \
    $eco_route_violations \
    $eco_route_router [expr {([clock milliseconds] - $eco_route_begin) / 1000.0}]]
if {$eco_route_violations > 0 || [llength $unrouted] > 0} {
    error "eco_route: $eco_route_violations violations, unrouted: $unrouted"
}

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
# reads a special net's guides and stops with DRT-0218. With obstruct set, the held segments also stand as
# obstructions for the global route
set eco_route_held {}
set eco_route_guides {}
set eco_route_obstructions {}
proc eco_route_hold {net obstruct} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set wire [$net getWire]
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
                if {$obstruct && [$layer getRoutingLevel] > 0} {
                    lappend ::eco_route_obstructions [odb::dbObstruction_create $::eco_route_block $layer \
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
    dict set ::eco_route_guides $net $guides
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
        $iterm clearPrefAccessPoints
    }
    dict set ::eco_route_held $net $wire
}

# a held net back as an ordinary net, with its stored guides; with keep its own wire is attached again, else destroyed
proc eco_route_free {net keep} {
    set wire [dict get $::eco_route_held $net]
    $net destroySWires
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    if {$keep} {
        $wire attach $net
    } else {
        odb::dbWire_destroy $wire
    }
    foreach guide [dict get $::eco_route_guides $net] {
        lassign $guide layer via_layer box congested jumper terminal
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $terminal
    }
    dict unset ::eco_route_held $net
    dict unset ::eco_route_guides $net
}

# one round: every net with a wire that is not to be routed is held, the nets to route are routed globally around
# the held segments and then in detail, and the held nets are given back their own wires
# at most eco_route_passes detailed passes (16 unless the caller sets it): the route of 1,562 changed nets on r29's
# block reached 14 violations at its 13th pass and stayed there until it was stopped at its 21st (r30), and through
# its 24th (r31)
if {![info exists eco_route_passes]} {
    set eco_route_passes 16
}
proc eco_route_round {round} {
    set ::eco_route_obstructions {}
    foreach net [$::eco_route_block getNets] {
        if {[$net isSpecial] || [dict exists $::eco_route_routed $net] || [$net getWire] eq "NULL"} {
            continue
        }
        eco_route_hold $net 1
    }
    puts "eco_route: round $round: [dict size $::eco_route_routed] nets to route, [dict size $::eco_route_held] held"
    global_route -congestion_report_file $::eco_route_reports/eco_route_congestion_$round.rpt
    foreach obstruction $::eco_route_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    detailed_route -output_drc $::eco_route_reports/eco_route_drc.rpt -droute_end_iter [expr {$::eco_route_passes - 1}] \
        -verbose 1
    set violations [detailed_route_num_drvs]
    foreach net [dict keys $::eco_route_held] {
        eco_route_free $net 1
    }
    return $violations
}

set eco_route_router [clock milliseconds]
set eco_route_all [dict keys $eco_route_routed]
set eco_route_violations [eco_route_round 0]

# nets in the markers
# a held net cannot move, so a marker between it and a routed net can stay for good: on r29's block the route of
# r31's 1,562 changed nets held at 14 M2 shorts from its 13th pass to its 24th, each between two nets. The nets that
# the markers name are then routed again alone, held or routed before, in a session of its own (flow/eco_resume.tcl)
# that reads the database written after this step fails: a second detailed_route in the same session keeps the
# router's own copy of the design from the first, and stopped on guides that did not reach their pins (DRT-0218;
# r31, and the gcd example with 30 buffers and one pass a round)
set eco_route_router [expr {([clock milliseconds] - $eco_route_router) / 1000.0}]

check_antennas -report_file $eco_route_reports/eco_route_antennas.rpt

set unrouted [lmap net $eco_route_all {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts [format "eco_route: %d nets routed, %d violations, detailed route %.1f s, step %.1f s" \
    [expr {[llength $eco_route_all] - [llength $unrouted]}] $eco_route_violations \
    $eco_route_router [expr {([clock milliseconds] - $eco_route_begin) / 1000.0}]]
if {$eco_route_violations > 0 || [llength $unrouted] > 0} {
    error "eco_route: $eco_route_violations violations, unrouted: $unrouted"
}

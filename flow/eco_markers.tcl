# signal nets named in a router marker report
# the names keep their escapes, as the database stores them, so each line is split, not read as a list
proc eco_marker_nets {block path} {
    set names {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names $name] < 0} {
                        lappend names $name
                    }
                }
            }
        }
    }
    close $stream
    return $names
}

# a port net loses its non-default rule before it is routed again
# the clock ports' nets carry the trunk's double spacing, which no wire can keep at the pin, since the pins stand
# one track apart: r35's route ended on an M5 spacing marker between the clk pin and prb_addr[27]'s
proc eco_port_rules {block names} {
    set cleared {}
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getBTermCount] > 0 && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            lappend cleared $name
        }
    }
    return $cleared
}

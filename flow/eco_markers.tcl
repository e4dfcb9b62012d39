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

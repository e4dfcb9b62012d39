# hold buffers off the setup-critical paths
# The hold repair after the tree works on placement parasitics, where most paths have setup slack to give, and puts
# its buffers where a short and a long path share a segment. On the global route the long paths slow down: in r25,
# 83 of the 164 endpoints that missed setup had hold buffers on their worst path, 205 ps of them a path on average,
# and each of the 83 would have met setup without them. So, at global route and before the setup repair, every hold
# buffer (the kit's HB cells, which only hold repair may use) on the worst path of an endpoint that misses setup is
# removed, and the hold repair that follows puts back what hold needs while keeping the setup margin that it is given.
# The 83 were counted on r25's saved database read in a session of its own; in r27's repair session the worst paths
# held no hold buffer and the step removed none, so it stands as a guard for what the saved database showed.
proc unbuffer_setup_paths {max_paths} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match HB* [get_property $cell ref_name]]} {
                dict set names [get_full_name $cell] $cell
            }
        }
    }
    # each buffer is bypassed in the database, its loads moved to its input net, so that the incremental global
    # route sees the changed nets: after remove_buffers the route of the joined net kept its old segments (GRT-0703)
    set block [ord::get_db_block]
    set removed 0
    foreach name [dict keys $names] {
        set inst [sta::sta_to_db_inst [dict get $names $name]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "hold unbuffer: [dict size $names] hold buffers on the worst paths of the endpoints that miss setup, $removed removed"
    return $removed
}

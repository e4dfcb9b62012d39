set mode $::env(VIEWS_MODE)
# one register stands for each clock's mean arrival in every corner, so the three corners are timed together
set corners {SS TT FF}
set ::clock_tree_built 1
set start 6_final.odb
source [file join [file dirname [info script]] setup.tcl]

read_spef $::env(VIEWS_DIR)/kanjira_lap.spef

# the constraints as sign-off reads them, and everything that they set, for the view's check
set constraints constraints/kanjira_lap.$mode.sdc
read_sdc $::env(PROJECT_ROOT)/$constraints
file mkdir $::env(VIEWS_DIR)/check
write_sdc -no_timestamp $::env(VIEWS_DIR)/check/kanjira_lap.$mode.database.sdc

# reference register of each clock
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $key -> clock pin
    if {[dict exists $references $clock]} {
        error "views: $clock has two reference registers"
    }
    dict set references $clock $pin
}

# the constraints' text with each reference written out
set file [open $::env(PROJECT_ROOT)/$constraints]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set words {}
set view [list "# written by flow/views_sdc.tcl from $constraints and $::env(BUILD_DIR)/6_final.odb"]
foreach line $lines {
    if {[regexp {^source\s+\S*/sdc\.tcl$} $line]} {
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> variable clock]} {
        if {![dict exists $references $clock]} {
            error "views: no reference register was chosen for $clock"
        }
        set pin [dict get $references $clock]
        dict set words $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
        if {[dict size $words] == 1} {
            lappend view "# the clock pin of the register nearest that mean at SS, TT and FF stands for it"
        }
        set means [lmap corner $corners {format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner}]
        lappend view "# $clock: $pin, with a mean arrival of [join $means {, }]"
        continue
    }
    dict for {variable expansion} $words {
        set line [string map [list "{*}\$$variable" $expansion] $line]
    }
    lappend view $line
}
set text [join $view "\n"]

# the block is routed, so its clocks are propagated in every session that reads the view
if {![regsub {\nif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} $text "\n\\1" text]} {
    error "views: $constraints does not propagate its clocks after the tree as expected"
}
foreach name {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $name $text] >= 0} {
        error "views: $name is left in the view of $mode"
    }
}
if {[regexp {\{\*\}\$\w+} $text expansion]} {
    error "views: $expansion is left in the view of $mode"
}

set file [open $::env(VIEWS_DIR)/kanjira_lap.$mode.sdc w]
puts $file $text
close $file
puts "views: kanjira_lap.$mode.sdc, references [join [lmap {clock pin} $references {string cat $clock " " $pin}] {, }]"
